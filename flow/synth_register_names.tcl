# ------------------------------------------------------------------
# synth_register_names.tcl
# Synthesis hook keeping the RTL's register names
# ------------------------------------------------------------------

# State registers
# FSM extraction would recode every state register one-hot under the
# RTL's bit names, so each register output is marked to keep its RTL
# encoding.
setattr -set fsm_encoding {"none"} {t:$*dff*} {%co:+[Q]} w:* %i

# Arrays and ROMs
# Mapped to flip-flops here, as the RTL check reads them, so that the
# memory pass can neither widen an array (close_pci[1] became bits 9 to
# 17 of close_pci[0]) nor pull a named register into a ROM port.
memory_collect
memory_map

# Combiner header registers
# hdr_s always equals current_s. Both are kept, because with hdr_s
# merged the RTL check takes u_interf's context_s for recoded state and
# finds it different.
setattr -set keep 1 rlm_combiner*/w:hdr_s rlm_combiner*/w:current_s %u {%ci1:+[Q]} {t:$*dff*} %i
