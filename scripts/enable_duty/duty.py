#!/usr/bin/env python3
# ------------------------------------------------------------------
# duty.py
# Register banks, their probe, and the enable duty report
# ------------------------------------------------------------------
"""Enable duty of the register banks of rlm.

duty.py banks OUT
    Reads OUT/hier.json, OUT/equiv.json, OUT/mems.json and OUT/hier.il
    (extract.tcl).
    Lists every flop bit (OUT/flops.tsv), groups the bits into banks (same
    module instance, same clock, same enable function) and writes
    OUT/banks.json, OUT/named.il (hier.il with a wire duty_* on each probed
    net), OUT/renames.ys and OUT/probe_names.txt (netlist.tcl) and
    OUT/probe.sv, the counter bound into rlm for the bench run.

duty.py check-named OUT
    Checks in OUT/named.json that each duty_* wire is the net it names.

duty.py report BANKS COUNTS RTL_LOG NET_LOG OUT [--source TEXT]
    Checks the two bench logs and the counts, and writes OUT/duty.tsv and
    OUT/summary.txt.

Every failure prints a line starting with 'enable-duty:' and exits 1.
"""

import argparse
import collections
import json
import os
import re
import sys

FF_EN = {"$dffe", "$adffe", "$sdffe", "$sdffce", "$dffsre", "$aldffe"}
FF_NO = {"$dff", "$adff", "$sdff", "$dffsr", "$aldff"}
# Storage cells that the banks cannot describe
FF_OTHER = {"$dlatch", "$adlatch", "$dlatchsr", "$sr", "$ff", "$mem", "$mem_v2",
            "$memwr", "$memwr_v2", "$memrd", "$memrd_v2"}
# Gate cells of the mapped multiplexers, as their word-level kinds
FINE = {"$_MUX_": "$mux", "$_AND_": "$and", "$_OR_": "$or", "$_XOR_": "$xor",
        "$_XNOR_": "$xnor", "$_NOT_": "$not"}
MACRO_PREFIX = "RM_IHPSG13_"
TOP = "rlm"


def fail(message):
    print(f"enable-duty: {message}", file=sys.stderr)
    sys.exit(1)


def load_json(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    except ValueError as error:
        fail(f"{path} is not valid JSON: {error}")


def param_bit(cell, name, default="1"):
    value = cell["parameters"].get(name, default)
    return int(str(value), 2) & 1 if isinstance(value, str) else int(value) & 1


def rtlil_id(name):
    return name if name.startswith("$") else "\\" + name


# ---------------------------------------------------------------
# Design
# ---------------------------------------------------------------
class Module:
    """Nets, drivers and names of one module of the JSON netlist."""

    def __init__(self, name, data):
        self.name = name
        self.data = data
        self.cells = data.get("cells", {})
        self.nets = data.get("netnames", {})
        self.ports = data.get("ports", {})
        self.names = collections.defaultdict(list)  # bit -> [(net, index)]
        for net, info in self.nets.items():
            for index, bit in enumerate(info["bits"]):
                if not isinstance(bit, str):
                    self.names[bit].append((net, index))
        self.driver = {}
        for cell_name, cell in self.cells.items():
            for port, direction in cell.get("port_directions", {}).items():
                if direction == "output":
                    for index, bit in enumerate(cell["connections"].get(port, [])):
                        if not isinstance(bit, str):
                            self.driver[bit] = (cell_name, port, index)
        self.input_port = {}  # bit -> (port, index)
        for port, info in self.ports.items():
            if info["direction"] == "input":
                for index, bit in enumerate(info["bits"]):
                    if not isinstance(bit, str):
                        self.input_port.setdefault(bit, (port, index))

    @staticmethod
    def _rank(entry):
        net, _ = entry
        return (net.startswith("$"), "[" in net, len(net), net)

    def any_name(self, bit):
        """A (net, index) of the bit, public names first."""
        entries = self.names.get(bit)
        if not entries:
            return None
        return min(entries, key=self._rank)

    def bit_label(self, net, index):
        info = self.nets[net]
        width = len(info["bits"])
        shown = net.lstrip("\\")
        if width == 1:
            return shown
        offset = info.get("offset", 0)
        if info.get("upto"):
            return f"{shown}[{offset + width - 1 - index}]"
        return f"{shown}[{offset + index}]"

    def public_label(self, bit):
        entry = self.any_name(bit)
        if entry is None or entry[0].startswith("$"):
            return None
        return self.bit_label(*entry)

    # Readable expression of a net, from its driving cells
    def render(self, bit, depth=6):
        if isinstance(bit, str):
            return bit
        label = self.public_label(bit)
        if label is not None:
            return label
        if depth <= 0 or bit not in self.driver:
            return "..."
        cell_name, port, index = self.driver[bit]
        cell = self.cells[cell_name]
        kind = cell["type"]
        conn = cell["connections"]
        if not kind.startswith("$"):
            width = len(conn[port])
            return f"{cell_name}.{port}" + (f"[{index}]" if width > 1 else "")
        kind = FINE.get(kind, kind)
        a, b = conn.get("A", []), conn.get("B", [])
        binary_bit = {"$and": "&", "$or": "|", "$xor": "^", "$xnor": "~^"}
        binary_word = {"$logic_and": "&&", "$logic_or": "||", "$eq": "==", "$ne": "!=",
                       "$eqx": "===", "$nex": "!==", "$lt": "<", "$le": "<=",
                       "$gt": ">", "$ge": ">="}
        reduce = {"$reduce_or": "|", "$reduce_bool": "|", "$reduce_and": "&",
                  "$reduce_xor": "^", "$reduce_xnor": "~^"}
        if kind == "$not":
            return negate(self.render(a[index], depth - 1), "~")
        if kind == "$logic_not":
            return negate(self.render_sig(a, depth - 1), "!")
        if kind in binary_bit:
            return combine(self.render(a[index], depth - 1), binary_bit[kind],
                           self.render(b[index], depth - 1))
        if kind in binary_word:
            folded = fold_compare(kind, cell, [self.constant(x) for x in a],
                                  [self.constant(x) for x in b])
            if folded is not None:
                return folded
            return combine(self.render_sig(a, depth - 1), binary_word[kind],
                           self.render_sig(b, depth - 1))
        if kind in reduce:
            if 1 < len(a) <= 4 and reduce[kind] in "&|":
                joined = f" {reduce[kind] * 2} ".join(wrap(self.render(item, depth - 1)) for item in a)
                return joined if kind != "$reduce_xnor" else "~" + wrap(joined)
            return reduce[kind] + wrap(self.render_sig(a, depth - 1))
        if kind == "$mux":
            pair = (a[index], b[index])
            select = self.render(conn["S"][0], depth - 1 if "0" not in pair or "1" not in pair
                                 else depth)
            if select in ("0", "1"):
                return self.render(pair[int(select)], depth - 1)
            if pair == ("0", "1"):
                return select
            if pair == ("1", "0"):
                return negate(select, "!")
            if pair[0] == "0":
                return combine(select, "&&", self.render(pair[1], depth - 1))
            if pair[1] == "0":
                return combine(negate(select, "!"), "&&", self.render(pair[0], depth - 1))
            return (wrap(select) + " ? " + wrap(self.render(b[index], depth - 1)) + " : "
                    + wrap(self.render(a[index], depth - 1)))
        return kind.lstrip("$") + "(...)"

    def constant(self, bit, depth=4):
        """'0' or '1' where a few gates make the bit constant, else the bit."""
        if isinstance(bit, str) or depth <= 0 or bit not in self.driver:
            return bit
        cell_name, port, index = self.driver[bit]
        cell = self.cells[cell_name]
        kind = FINE.get(cell["type"], cell["type"])
        conn = cell["connections"]
        if kind not in ("$not", "$and", "$or", "$xor", "$mux") or len(conn.get("Y", [])) <= index:
            return bit
        inputs = {port: self.constant(conn[port][index], depth - 1)
                  for port in ("A", "B", "S") if port in conn and
                  len(conn[port]) > (0 if port == "S" else index)}
        if kind == "$mux":
            inputs["S"] = self.constant(conn["S"][0], depth - 1)
            if inputs["S"] in ("0", "1"):
                return inputs["B" if inputs["S"] == "1" else "A"]
            return bit
        a, b = inputs.get("A"), inputs.get("B")
        if kind == "$not":
            return {"0": "1", "1": "0"}.get(a, bit) if isinstance(a, str) else bit
        if kind == "$and" and "0" in (a, b) or kind == "$or" and "1" in (a, b):
            return "0" if kind == "$and" else "1"
        if isinstance(a, str) and isinstance(b, str) and a in "01" and b in "01":
            x, y = int(a), int(b)
            return str(x & y if kind == "$and" else x | y if kind == "$or" else x ^ y)
        return bit

    def render_sig(self, bits, depth):
        if len(bits) == 1:
            return self.render(bits[0], depth)
        if all(isinstance(bit, str) for bit in bits):
            if all(bit in "01" for bit in bits):
                return str(int("".join(reversed(bits)), 2))
            return "'" + "".join(reversed(bits))
        if len(bits) <= 4 and any(not isinstance(bit, str) and self.public_label(bit) is None
                                  for bit in bits):
            return "{" + ", ".join(self.render(bit, depth) for bit in reversed(bits)) + "}"
        # Runs of one public net, low bit first
        chunks = []
        for bit in bits:
            entry = None if isinstance(bit, str) else self.any_name(bit)
            if entry is None or entry[0].startswith("$"):
                piece = ("const", bit) if isinstance(bit, str) else ("other", None)
                if chunks and chunks[-1][0] == piece[0] and piece[0] != "const":
                    continue
                chunks.append((piece[0], piece[1], None, None))
                continue
            net, index = entry
            last = chunks[-1] if chunks else None
            if last and last[0] == "net" and last[1] == net and last[3] == index - 1:
                chunks[-1] = ("net", net, last[2], index)
            else:
                chunks.append(("net", net, index, index))
        parts = []
        for kind, net, low, high in reversed(chunks):
            if kind == "const":
                parts.append("1'b" + net)
            elif kind == "other":
                parts.append("...")
            else:
                width = len(self.nets[net]["bits"])
                if low == 0 and high == width - 1:
                    parts.append(net)
                elif low == high:
                    parts.append(self.bit_label(net, low))
                else:
                    hi_label = self.bit_label(net, high)
                    lo_label = self.bit_label(net, low)
                    parts.append(hi_label[:-1] + ":" + lo_label[lo_label.rindex("[") + 1:])
        return parts[0] if len(parts) == 1 else "{" + ", ".join(parts) + "}"

    def source(self, bit, depth=4):
        """file:line of the nearest driving cell with a source attribute."""
        frontier = [bit]
        for _ in range(depth):
            following = []
            for item in frontier:
                if isinstance(item, str) or item not in self.driver:
                    continue
                cell = self.cells[self.driver[item][0]]
                src = cell.get("attributes", {}).get("src", "")
                if src:
                    first = src.split("|")[0]
                    match = re.match(r"(.*?):(\d+)", first)
                    if match:
                        return f"{os.path.basename(match.group(1))}:{match.group(2)}"
                for port, direction in cell.get("port_directions", {}).items():
                    if direction == "input":
                        following.extend(cell["connections"].get(port, []))
            frontier = following
        return ""


def negate(text, operator):
    if text in ("0", "1"):
        return "1" if text == "0" else "0"
    if text[:1] in "~!" and " " not in text:
        return text[1:]
    return operator + wrap(text)


def combine(left, operator, right):
    """left OPERATOR right, with constant operands of and/or folded."""
    if operator in ("&", "&&"):
        if "0" in (left, right):
            return "0"
        if left == "1":
            return right
        if right == "1":
            return left
    if operator in ("|", "||"):
        if "1" in (left, right):
            return "1"
        if left == "0":
            return right
        if right == "0":
            return left
    return wrap(left) + f" {operator} " + wrap(right)


def value_range(bits, signed):
    """Least and greatest value of bits (low first) with unknown bits free."""
    low = high = 0
    for number, bit in enumerate(bits):
        weight = 1 << number
        if signed and number == len(bits) - 1:
            if not isinstance(bit, str):
                return None
            weight = -weight
        if bit == "1":
            low += weight
            high += weight
        elif not isinstance(bit, str):
            low, high = low + min(0, weight), high + max(0, weight)
        elif bit != "0":
            return None
    return low, high


def fold_compare(kind, cell, a, b):
    """'0' or '1' for a comparison that its constant bits decide, else None."""
    if kind not in ("$lt", "$le", "$gt", "$ge"):
        return None
    parameters = cell["parameters"]
    signed = (param_bit(cell, "A_SIGNED", "0") and param_bit(cell, "B_SIGNED", "0")) \
        if "A_SIGNED" in parameters else 0
    ra, rb = value_range(a, signed), value_range(b, signed)
    if ra is None or rb is None:
        return None
    if kind in ("$gt", "$ge"):
        ra, rb = rb, ra
        kind = "$lt" if kind == "$gt" else "$le"
    if kind == "$lt":
        return "1" if ra[1] < rb[0] else "0" if ra[0] >= rb[1] else None
    return "1" if ra[1] <= rb[0] else "0" if ra[0] > rb[1] else None


def wrap(text):
    if " " in text and not (text.startswith("(") and text.endswith(")")):
        return "(" + text + ")"
    return text


def shorten(text, limit=100):
    return text if len(text) <= limit else text[:limit - 3] + "..."


class Design:
    def __init__(self, hier):
        modules = hier.get("modules", {})
        if TOP not in modules:
            fail(f"module {TOP} is not in the netlist")
        self.data = modules
        self.modules = {}
        self.instances = {}   # path -> module name ('' is the top)
        self.parent = {}      # path -> (parent path, cell name)
        self._walk("", TOP, set())

    def module(self, name):
        if name not in self.modules:
            self.modules[name] = Module(name, self.data[name])
        return self.modules[name]

    def is_design_module(self, kind):
        data = self.data.get(kind)
        return data is not None and not data.get("attributes", {}).get("blackbox")

    def _walk(self, path, name, seen):
        if name in seen:
            fail(f"module {name} instantiates itself")
        self.instances[path] = name
        for cell_name, cell in self.data[name].get("cells", {}).items():
            if self.is_design_module(cell["type"]):
                child = f"{path}.{cell_name}" if path else cell_name
                self.parent[child] = (path, cell_name)
                self._walk(child, cell["type"], seen | {name})

    def unit(self, path):
        while path in self.parent and self.parent[path][0]:
            path = self.parent[path][0]
        return path or TOP

    @staticmethod
    def shown(path):
        return path or TOP

    def root(self, path, bit):
        """The net of a module instance's bit where it enters the design."""
        while True:
            if isinstance(bit, str):
                return path, bit
            module = self.module(self.instances[path])
            if path == "" or bit not in module.input_port:
                return path, bit
            port, index = module.input_port[bit]
            parent, cell_name = self.parent[path]
            connections = self.data[self.instances[parent]]["cells"][cell_name]["connections"]
            bits = connections.get(port)
            if bits is None or index >= len(bits):
                return path, bit
            path, bit = parent, bits[index]


    def ungated(self, path, bit):
        """The clock ahead of the clock gates (rlm_clkgate, kit *lgcp cells)."""
        for _ in range(64):
            path, bit = self.root(path, bit)
            if isinstance(bit, str):
                return path, bit
            module = self.module(self.instances[path])
            if bit not in module.driver:
                return path, bit
            cell = module.cells[module.driver[bit][0]]
            kind, conn = cell["type"], cell["connections"]
            if self.is_design_module(kind) and kind.split("$")[0] == "rlm_clkgate" and "clk" in conn:
                bit = conn["clk"][0]
            elif kind.startswith("sg13g2_") and "lgcp" in kind and "CLK" in conn:
                bit = conn["CLK"][0]
            else:
                return path, bit
        fail(f"{self.shown(path)}: clock gates in a loop")


# ---------------------------------------------------------------
# banks
# ---------------------------------------------------------------
def bit_runs(indices):
    """'hi:lo,...' of a set of bit numbers, high runs first."""
    runs = []
    for index in sorted(set(indices)):
        if runs and runs[-1][1] == index - 1:
            runs[-1][1] = index
        else:
            runs.append([index, index])
    return ",".join(f"{hi}:{lo}" if hi != lo else f"{lo}" for lo, hi in reversed(runs))


def word_runs(words):
    """'a..b,c' of a set of word numbers, low first."""
    runs = []
    for word in sorted(set(words)):
        if runs and runs[-1][1] == word - 1:
            runs[-1][1] = word
        else:
            runs.append([word, word])
    return ",".join(f"{lo}..{hi}" if hi != lo else f"{lo}" for lo, hi in runs)


def register_text(labels, words, limit=5):
    """Abbreviated register names, at most limit nets.

    labels are (net, bit, net width). An array of words (words: net ->
    (word width, word count, first index)) is flat in the netlist with its
    first word at the top, and its bits are named by word: name[3], or
    name[3][7:0] for part of a word. Other nets get name[hi:lo].
    """
    groups = collections.OrderedDict()
    for net, index, width in labels:
        groups.setdefault((net, width), []).append(index)
    parts = []
    # Nets without a name of the RTL (such as a ROM's output register) last
    for (net, width), indices in sorted(groups.items(), key=lambda item: item[0][0].startswith("$")):
        shown = net.lstrip("$").replace("\\", "")
        indices = sorted(set(indices))
        if width == 1 or len(indices) == width:
            parts.append(shown)
            continue
        word = words.get(net)
        if word and word[0] * word[1] == width:
            size_w, count, first = word
            per_word = collections.OrderedDict()
            for index in indices:
                position = (width - 1 - index) // size_w
                per_word.setdefault(first + position, []).append(
                    index - (count - 1 - position) * size_w)
            full = [w for w, bits in per_word.items() if len(bits) == size_w]
            if full:
                parts.append(f"{shown}[{word_runs(full)}]")
            for w, bits in per_word.items():
                if len(bits) != size_w:
                    parts.append(f"{shown}[{w}][{bit_runs(bits)}]")
            continue
        parts.append(f"{shown}[{bit_runs(indices)}]")
    if len(parts) > limit:
        return " ".join(parts[:limit]) + f" +{len(parts) - limit} more"
    return " ".join(parts)


def array_words(mems):
    """module -> {array net: (word width, word count, first index)}."""
    result = collections.defaultdict(dict)
    for module, data in mems.get("modules", {}).items():
        for cell in data.get("cells", {}).values():
            if cell.get("type") != "$mem_v2":
                continue
            parameters = cell["parameters"]
            name = str(parameters.get("MEMID", ""))
            if not name.startswith("\\"):
                continue

            def number(key):
                value = parameters.get(key, 0)
                return int(value, 2) if isinstance(value, str) else int(value)
            result[module][name[1:]] = (number("WIDTH"), number("SIZE"), number("OFFSET"))
    return result


def command_banks(out):
    hier = load_json(os.path.join(out, "hier.json"))
    equiv = load_json(os.path.join(out, "equiv.json")).get("modules", {})
    words = array_words(load_json(os.path.join(out, "mems.json")))
    design = Design(hier)

    probes = {}        # (path, bit) -> probe name
    probe_list = []    # dicts: name, path, module, net, index (target)
    clocks = {}        # (root path, root bit, edge) -> clock entry
    clock_list = []
    samples = {}       # (probe, clock key) -> sample key
    banks = {}
    flop_rows = []
    srams = []

    def probe(path, bit, kind):
        if isinstance(bit, str):
            return "1'b" + bit if bit in "01" else fail(f"{design.shown(path)}: {kind} net is '{bit}'")
        key = (path, bit)
        if key not in probes:
            module = design.module(design.instances[path])
            entry = module.any_name(bit)
            if entry is None:
                fail(f"{design.shown(path)}: {kind} net without a name in the netlist")
            name = f"duty_{kind}{len(probe_list)}"
            probes[key] = name
            probe_list.append({"name": name, "path": path, "module": module.name,
                               "net": entry[0], "index": entry[1]})
        return probes[key]

    def clock(path, bit, edge):
        """Clock entry of a clock pin; 'ref' is the key of the clock ahead of
        its clock gates, whose cycles the duty is counted against."""
        root_path, root_bit = design.root(path, bit)
        if isinstance(root_bit, str):
            fail(f"{design.shown(path)}: a clock is tied to '{root_bit}'")
        key = (root_path, root_bit, edge)
        if key not in clocks:
            module = design.module(design.instances[root_path])
            label = module.public_label(root_bit) or module.render(root_bit)
            name = probe(root_path, root_bit, "c")
            shown = label if root_path == "" else f"{root_path}.{label}"
            entry = {"key": f"{name}{'+' if edge else '-'}", "net": name, "edge": edge,
                     "label": shown if edge else shown + " (falling)"}
            entry["ref"] = entry["key"]
            clocks[key] = entry
            ref_path, ref_bit = design.ungated(root_path, root_bit)
            if (ref_path, ref_bit) != (root_path, root_bit):
                reference = clock(ref_path, ref_bit, edge)
                entry["ref"] = reference["key"]
                entry["label"] += f" (gated {reference['label']})"
            clock_list.append(entry)
        return clocks[key]

    def sample(net, clock_entry):
        key = (net, clock_entry["key"])
        if key not in samples:
            samples[key] = f"{net}@{clock_entry['key']}"
        return samples[key]

    for path in sorted(design.instances):
        module = design.module(design.instances[path])
        eq_nets = equiv.get(module.name, {}).get("netnames", {})

        def enable_class(bit):
            if isinstance(bit, str):
                return ("const", bit)
            ids = set()
            for net, index in module.names.get(bit, []):
                if net in eq_nets:
                    ids.add(eq_nets[net]["bits"][index])
            if len(ids) != 1:
                fail(f"{design.shown(path)}: enable net {module.render(bit)} "
                     f"not found once in equiv.json ({len(ids)} matches)")
            return ("class", str(ids.pop()))

        for cell_name, cell in sorted(module.cells.items()):
            kind = cell["type"]
            if kind in FF_OTHER or kind.startswith("$_") and ("DFF" in kind or "LATCH" in kind):
                fail(f"{design.shown(path)}: storage cell {cell_name} of type {kind} "
                     "is not a flop that the banks describe")
            if kind.startswith(MACRO_PREFIX):
                srams.append((path, cell_name, cell))
                continue
            if kind not in FF_EN and kind not in FF_NO:
                continue
            conn = cell["connections"]
            edge = param_bit(cell, "CLK_POLARITY")
            clock_entry = clock(path, conn["CLK"][0], edge)
            terms = []
            if kind in FF_EN:
                en_bit = conn["EN"][0]
                terms.append(("en", en_bit, param_bit(cell, "EN_POLARITY")))
                if kind == "$sdffe":   # the reset loads the flop whatever the enable
                    terms.append(("srst", conn["SRST"][0], param_bit(cell, "SRST_POLARITY")))
            key_terms = tuple(sorted((enable_class(bit), polarity, role)
                                     for role, bit, polarity in terms))
            key = (path, clock_entry["key"], key_terms)
            if key not in banks:
                banks[key] = {"path": path, "clock": clock_entry, "terms": terms,
                              "members": set(), "labels": [], "types": set(),
                              "bits": 0}
            bank = banks[key]
            bank["types"].add(kind)
            if terms:
                bank["members"].add(terms[0][1])
            for bit in conn["Q"]:
                entry = module.any_name(bit) if not isinstance(bit, str) else None
                if entry is None:
                    labels = (cell_name, 0, 1)
                    text = cell_name
                else:
                    info = module.nets[entry[0]]
                    labels = (entry[0], info.get("offset", 0) + entry[1], len(info["bits"]))
                    text = module.bit_label(*entry)
                bank["labels"].append(labels)
                bank["bits"] += 1
                flop_rows.append([design.unit(path), design.shown(path), text, kind,
                                  clock_entry["label"], key])

    if not banks:
        fail("no flop found in the RTL")

    # Bank records, with the best-named enable of each class
    records = []
    order = sorted(banks.values(), key=lambda b: (design.unit(b["path"]), b["path"], not b["terms"],
                                                  -b["bits"], b["clock"]["key"]))
    ids = {}
    for number, bank in enumerate(order):
        path = bank["path"]
        module = design.module(design.instances[path])
        bank_id = f"b{number}"
        ids[id(bank)] = bank_id
        record = {"id": bank_id, "unit": design.unit(path), "instance": design.shown(path),
                  "clock": bank["clock"]["label"], "clock_key": bank["clock"]["key"],
                  "bits": bank["bits"], "types": sorted(bank["types"]),
                  "registers": register_text(bank["labels"], words.get(module.name, {})), "terms": [], "members": [],
                  "enable": "(none)"}
        if bank["terms"]:
            members = sorted(bank["members"])
            rendered = {bit: module.render(bit) for bit in members}
            best = min(members, key=lambda bit: (module.public_label(bit) is None,
                                                 "..." in rendered[bit], len(rendered[bit])))
            texts = []
            for role, bit, polarity in bank["terms"]:
                if role == "en":
                    bit = best
                    text = rendered[bit]
                else:
                    text = module.render(bit)
                text = text if polarity else "!" + wrap(text)
                texts.append(text if role == "en" else f"reset {text}")
                net = probe(path, bit, "e")
                record["terms"].append({"net": net, "polarity": polarity, "role": role})
            where = module.source(best)
            record["enable"] = shorten(" | ".join(texts)) + (f" @{where}" if where else "")
            polarity = bank["terms"][0][2]
            for bit in members:
                net = probe(path, bit, "e")
                record["members"].append({"sample": sample(net, bank["clock"]), "net": net,
                                          "polarity": polarity})
        records.append(record)
    for row in flop_rows:
        row[5] = ids[id(banks[row[5]])]

    # SRAM macros: select = BIST_EN ? BIST_MEN : MEN at the port's clock
    sram_records = []
    for path, cell_name, cell in srams:
        conn = cell["connections"]
        for letter in "AB":
            if f"{letter}_CLK" not in conn:
                continue
            pins = {}
            for pin in ("MEN", "BIST_EN", "BIST_MEN"):
                bits = conn.get(f"{letter}_{pin}")
                if not bits:
                    fail(f"{design.shown(path)}.{cell_name}: pin {letter}_{pin} is not connected")
                pins[pin] = probe(path, bits[0], "s")
            clock_entry = clock(path, conn[f"{letter}_CLK"][0], 1)
            instance = f"{path}.{cell_name}" if path else cell_name
            sram_records.append({"id": f"s{len(sram_records)}", "instance": instance,
                                 "macro": cell["type"], "port": letter,
                                 "unit": design.unit(path),
                                 "clock": clock_entry["label"], "clock_key": clock_entry["key"],
                                 "pins": pins})

    # Flop listing
    with open(os.path.join(out, "flops.tsv"), "w") as handle:
        handle.write("unit\tinstance\tregister bit\ttype\tclock\tbank\n")
        for row in sorted(flop_rows, key=lambda r: (r[0], r[1], r[5], r[2])):
            handle.write("\t".join(row) + "\n")

    # Named copy of the RTLIL netlist
    with open(os.path.join(out, "hier.il")) as handle:
        lines = handle.read().split("\n")
    additions = collections.defaultdict(list)
    for item in probe_list:
        net = design.data[item["module"]]["netnames"][item["net"]]
        target = rtlil_id(item["net"])
        if len(net["bits"]) > 1:
            target += f" [{item['index']}]"
        additions[item["module"]] += [f"  attribute \\keep 1", f"  wire \\{item['name']}",
                                      f"  connect \\{item['name']} {target}"]
    named = []
    current = None
    for line in lines:
        if line.startswith("module "):
            current = line[len("module "):].strip()
            current = current[1:] if current.startswith("\\") else current
        if line == "end" and current is not None:
            named.extend(additions.pop(current, []))
            current = None
        named.append(line)
    if additions:
        fail(f"modules not found in hier.il: {', '.join(sorted(additions))}")
    with open(os.path.join(out, "named.il"), "w") as handle:
        handle.write("\n".join(named))

    with open(os.path.join(out, "renames.ys"), "w") as handle:
        handle.write("# duty_* wires of the submodules, by their flattened names\n")
        for item in probe_list:
            if item["path"]:
                handle.write(f"rename {item['path']}.{item['name']} {item['name']}\n")
    with open(os.path.join(out, "probe_names.txt"), "w") as handle:
        handle.write("".join(item["name"] + "\n" for item in probe_list))

    write_probe(os.path.join(out, "probe.sv"), clock_list, samples, records, sram_records)

    with open(os.path.join(out, "banks.json"), "w") as handle:
        json.dump({"clocks": clock_list, "banks": records, "srams": sram_records,
                   "probes": probe_list, "samples": sorted(samples.values())},
                  handle, indent=1)
    with_en = sum(r["bits"] for r in records if r["terms"])
    total = sum(r["bits"] for r in records)
    print(f"banks: {total} flop bits, {with_en} with an enable, "
          f"{sum(1 for r in records if r['terms'])} enable banks, "
          f"{len(clock_list)} clocks, {len(sram_records)} SRAM ports, {len(probe_list)} probed nets")


def write_probe(path, clock_list, samples, records, sram_records):
    """Counter module bound into rlm: cycles, enable samples, loads, selects."""
    nets = sorted({net for net, _ in samples}
                  | {term["net"] for record in records for term in record["terms"]}
                  | {pin for sram in sram_records for pin in sram["pins"].values()
                     if not pin.startswith("1'b")}
                  | {entry["net"] for entry in clock_list},
                  key=lambda name: (name[:6], int(name[6:])))
    index = {net: number for number, net in enumerate(nets)}

    def ref(net):
        return net if net.startswith("1'b") else f"p[{index[net]}]"

    def active(net, polarity):
        return f"{ref(net)} === 1'b{polarity}"

    body = []
    outputs = []
    for number, entry in enumerate(clock_list):
        counters = [f"      n_clk{number} <= n_clk{number} + 1;"]
        body.append(f"  longint unsigned n_clk{number} = 0;")
        outputs.append(f'    $fdisplay(fd, "clock\\t{entry["key"]}\\t%0d", n_clk{number});')
        for sample_number, (net, key) in enumerate(sorted(samples)):
            if key != entry["key"]:
                continue
            name = f"n_{net}_{number}"
            body.append(f"  longint unsigned {name} = 0;")
            counters.append(f"      if ({active(net, 1)}) {name} <= {name} + 1;")
            outputs.append(f'    $fdisplay(fd, "net\\t{samples[(net, key)]}\\t%0d", {name});')
        for record in records:
            if record["clock_key"] != entry["key"] or not record["terms"]:
                continue
            name = f"n_{record['id']}"
            condition = " || ".join(f"({active(t['net'], t['polarity'])})" for t in record["terms"])
            body.append(f"  longint unsigned {name} = 0;")
            counters.append(f"      if ({condition}) {name} <= {name} + 1;")
            outputs.append(f'    $fdisplay(fd, "bank\\t{record["id"]}\\t%0d", {name});')
        for sram in sram_records:
            if sram["clock_key"] != entry["key"]:
                continue
            name = f"n_{sram['id']}"
            pins = sram["pins"]
            select = (f"({ref(pins['BIST_EN'])} === 1'b1) ? ({ref(pins['BIST_MEN'])} === 1'b1)"
                      f" : ({ref(pins['MEN'])} === 1'b1)")
            body.append(f"  longint unsigned {name} = 0;")
            counters.append(f"      if ({select}) {name} <= {name} + 1;")
            outputs.append(f'    $fdisplay(fd, "sram\\t{sram["id"]}\\t%0d", {name});')
        edge = "posedge" if entry["edge"] else "negedge"
        body.append(f"  always @({edge} {ref(entry['net'])}) begin")
        body.extend(counters)
        body.append("  end")

    connections = ", ".join(reversed(nets))
    text = f"""// ------------------------------------------------------------------
// probe.sv
// Counters of the enable duty run, written by scripts/enable_duty/duty.py
// ------------------------------------------------------------------
// Bound into rlm of the generic netlist. At each edge of a clock it counts
// the cycle, the cycles with each enable net high, with each bank loading
// and with each SRAM port selected; the final block writes the counts to
// the file of +duty_counts= (duty_counts.tsv by default).

module duty_probe (
  input logic [{len(nets) - 1}:0] p
);

  string path;

  initial begin
    if (!$value$plusargs("duty_counts=%s", path)) path = "duty_counts.tsv";
  end

{chr(10).join(body)}

  final begin
    int fd;
    fd = $fopen(path, "w");
    if (fd == 0) $display("DUTY PROBE cannot write %s", path);
{chr(10).join(outputs)}
    $fclose(fd);
  end

endmodule

bind rlm duty_probe u_duty_probe (
  .p ({{{connections}}})
);
"""
    with open(path, "w") as handle:
        handle.write(text)


# ---------------------------------------------------------------
# check-named
# ---------------------------------------------------------------
def command_check_named(out):
    named = load_json(os.path.join(out, "named.json")).get("modules", {})
    banks = load_json(os.path.join(out, "banks.json"))
    wrong = []
    for item in banks["probes"]:
        nets = named.get(item["module"], {}).get("netnames", {})
        probe_bits = nets.get(item["name"], {}).get("bits")
        target = nets.get(item["net"], {}).get("bits")
        if not probe_bits or not target or probe_bits[0] != target[item["index"]]:
            wrong.append(item["name"])
    if wrong:
        fail(f"{len(wrong)} probe wires are not their nets in named.json: {' '.join(wrong[:10])}")
    print(f"check-named: {len(banks['probes'])} probe wires on their nets")


# ---------------------------------------------------------------
# report
# ---------------------------------------------------------------
def read_log(path, what):
    try:
        with open(path, errors="replace") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read the {what} log {path}: {error.strerror}")
    body = [line for line in lines if line.strip() and not line.startswith("- ")
            and not line.startswith("FIGURE ")]
    failing = [line for line in lines if line.startswith("BENCH FAIL")]
    if failing:
        fail(f"the {what} run failed: {failing[0]} (see {path})")
    if not body or body[-1] != "BENCH PASS":
        fail(f"the {what} run did not end with BENCH PASS (see {path})")
    return [line for line in lines if line.startswith("FIGURE ")]


def read_counts(path):
    counts = {}
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read the counts {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if len(fields) != 3 or not fields[2].isdigit():
            fail(f"{path} line {number} is not 'kind<TAB>name<TAB>count': {line!r}")
        key = (fields[0], fields[1])
        if key in counts:
            fail(f"{path} line {number}: {fields[0]} {fields[1]} is counted twice")
        counts[key] = int(fields[2])
    if not counts:
        fail(f"the counts {path} are empty")
    return counts


def command_report(args):
    banks = load_json(args.banks)
    for field in ("clocks", "banks", "srams"):
        if not isinstance(banks.get(field), list):
            fail(f"{args.banks} has no list '{field}'")
    rtl_figures = read_log(args.rtl_log, "RTL")
    net_figures = read_log(args.net_log, "netlist")
    if not rtl_figures:
        fail(f"the RTL run printed no FIGURE line (see {args.rtl_log})")
    if rtl_figures != net_figures:
        fail("the netlist run's FIGURE lines differ from the RTL run's: "
             f"RTL {'; '.join(rtl_figures)}, netlist {'; '.join(net_figures) or 'none'}")
    counts = read_counts(args.counts)

    def count(kind, name, what):
        if (kind, name) not in counts:
            fail(f"{what} absent from the counts {args.counts}")
        return counts[(kind, name)]

    # A gated clock may stay still, but no clock ahead of the gates
    cycles = {}
    reference = {}
    for entry in banks["clocks"]:
        cycles[entry["key"]] = count("clock", entry["key"], f"clock {entry['label']} ({entry['net']})")
        reference[entry["key"]] = entry.get("ref", entry["key"])
    for entry in banks["clocks"]:
        ref = reference[entry["key"]]
        if ref not in cycles:
            fail(f"clock {entry['label']} is gated from clock {ref}, which is not listed")
        if ref == entry["key"] and cycles[ref] == 0:
            fail(f"zero cycles counted on clock {entry['label']} ({entry['net']})")

    rows = []
    for bank in banks["banks"]:
        own = cycles.get(bank["clock_key"])
        if own is None:
            fail(f"bank {bank['id']} names clock {bank['clock_key']}, which is not listed")
        total = cycles[reference[bank["clock_key"]]]
        if bank["terms"]:
            for member in bank["members"]:
                count("net", member["sample"],
                      f"enable net {member['net']} of bank {bank['id']} ({bank['instance']}: {bank['registers']})")
            loads = count("bank", bank["id"], f"bank {bank['id']} ({bank['instance']}: {bank['registers']})")
            # Every net of the enable's class must give the same count
            single = len(bank["terms"]) == 1
            for member in bank["members"]:
                high = counts[("net", member["sample"])]
                value = high if member["polarity"] else own - high
                if single and value != loads:
                    fail(f"bank {bank['id']} ({bank['instance']}: {bank['registers']}): enable net "
                         f"{member['net']} counted {value} loads against the bank's {loads}")
        else:
            loads = own
        if loads > total:
            fail(f"bank {bank['id']} counted {loads} loads in {total} cycles")
        rows.append((bank, loads, total))

    sram_rows = []
    for sram in banks["srams"]:
        total = cycles[reference[sram["clock_key"]]]
        selected = count("sram", sram["id"], f"SRAM select of {sram['instance']} port {sram['port']}")
        if selected > total:
            fail(f"SRAM {sram['instance']} port {sram['port']} selected in {selected} of {total} cycles")
        sram_rows.append((sram, selected, total))

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "duty.tsv"), "w") as handle:
        handle.write("unit\tinstance\tclock\tenable\tbits\tregisters\tduty\t"
                     "load_cycles\tclock_cycles\tbank\n")
        for bank, loads, total in rows:
            handle.write("\t".join([bank["unit"], bank["instance"], bank["clock"], bank["enable"],
                                    str(bank["bits"]), bank["registers"], f"{loads / total:.4f}",
                                    str(loads), str(total), bank["id"]]) + "\n")

    gated = {entry["key"] for entry in banks["clocks"]
             if entry.get("ref", entry["key"]) != entry["key"]}
    units = collections.OrderedDict()
    for bank, loads, total in rows:
        unit = units.setdefault(bank["unit"], dict(EMPTY_UNIT))
        unit["bits"] += bank["bits"]
        unit["loads"] += bank["bits"] * loads / total
        if bank["clock_key"] in gated:
            unit["gated"] += bank["bits"]
        if bank["terms"]:
            unit["en"] += bank["bits"]
            unit["banks"] += 1
            unit["weighted"] += bank["bits"] * loads / total
        else:
            unit["none"] += bank["bits"]

    lines = ["Enable duty of the register banks on the workload run",
             f"source: {args.source}" if args.source else "source: (not given)",
             "figures (RTL and netlist runs alike): " + "; ".join(rtl_figures),
             "clock cycles counted: " + ", ".join(f"{c['label']} {cycles[c['key']]}"
                                                   for c in banks["clocks"]
                                                   if reference[c["key"]] == c["key"]),
             f"gated clocks: {sum(1 for c in banks['clocks'] if reference[c['key']] != c['key'])}"
             " (a bank's duty counts its loads against the cycles of the clock ahead of its gate)",
             "",
             "duty = cycles with the bank loading at its clock edge / cycles of its clock,",
             "or of the clock ahead of its clock gate where it is gated",
             "mean duty: bit-weighted over the bits with an enable; load: over all bits,",
             "a bit without an enable loading at every edge of its own clock;",
             "gated: bits on a clock behind a clock gate",
             "",
             f"{'unit':<20} {'bits':>6} {'enable':>7} {'none':>6} {'gated':>6} {'banks':>6} "
             f"{'mean duty':>9} {'load':>7}"]
    grand = dict(EMPTY_UNIT)
    for name, unit in units.items():
        for key in grand:
            grand[key] += unit[key]
        lines.append(unit_line(name, unit))
    lines.append(unit_line("total", grand))
    lines += ["", "SRAM select duty (BIST_EN ? BIST_MEN : MEN at the port's clock edge)", "",
              f"{'instance':<28} {'port':<4} {'clock':<14} {'duty':>7} {'selects':>8} {'cycles':>8}"]
    for sram, selected, total in sram_rows:
        lines.append(f"{sram['instance']:<28} {sram['port']:<4} {sram['clock']:<14} "
                     f"{selected / total:>7.4f} {selected:>8} {total:>8}")
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[11:]))
    print(f"enable-duty: {len(rows)} banks, {grand['bits']} bits, "
          f"{len(sram_rows)} SRAM ports: {os.path.join(args.out, 'duty.tsv')}")


EMPTY_UNIT = {"bits": 0, "en": 0, "none": 0, "gated": 0, "banks": 0, "weighted": 0.0, "loads": 0.0}


def unit_line(name, unit):
    mean = f"{unit['weighted'] / unit['en']:.4f}" if unit["en"] else "-"
    load = unit["loads"] / unit["bits"] if unit["bits"] else 0.0
    return (f"{name:<20} {unit['bits']:>6} {unit['en']:>7} {unit['none']:>6} {unit['gated']:>6} "
            f"{unit['banks']:>6} {mean:>9} {load:>7.4f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    banks = commands.add_parser("banks")
    banks.add_argument("out")
    named = commands.add_parser("check-named")
    named.add_argument("out")
    report = commands.add_parser("report")
    report.add_argument("banks")
    report.add_argument("counts")
    report.add_argument("rtl_log")
    report.add_argument("net_log")
    report.add_argument("out")
    report.add_argument("--source", default="")
    args = parser.parse_args()
    if args.command == "banks":
        command_banks(args.out)
    elif args.command == "check-named":
        command_check_named(args.out)
    else:
        command_report(args)


if __name__ == "__main__":
    main()
