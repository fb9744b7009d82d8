# A spare flop taken onto the dsp_clk tree, still off every chain
/spare_r00c00_sdfrbpq_1 /s/\.CLK(spare_tie)/.CLK(clk_dsp_root)/
