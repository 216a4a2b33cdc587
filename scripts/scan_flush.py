#!/usr/bin/env python3
"""Trace the scan chains of a netlist and write a shift bench for them."""

import argparse
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT_FILES = (
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
)
VT_SUFFIXES = ("R", "L", "SL")
MACRO_MODEL = ROOT / "tb/models/fakeregfile_128x64.sv"
SHIFT_PERIOD_NS = 10
PATTERN_MARGIN = 64

CORE_CHAINS = [(f"scan_in[{index}]", f"scan_out[{index}]", "core_clk") for index in range(16)]
REF_CHAIN = ("scan_ref_in", "scan_ref_out", "ref_clk")

TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/"
    r"|(\\\S+)"
    r"|([A-Za-z_][\w$]*)"
    r"|(\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(.)",
    re.S,
)


class NetlistError(Exception):
    pass


# Structural netlist

class Netlist:
    def __init__(self, path):
        self.path = Path(path)
        self.text = self.path.read_text()
        self.top = None
        self.ports = []
        self.vectors = {}
        self.instances = []
        self.assigns = []
        self._parse(self._tokens())

    def _tokens(self):
        tokens = []
        for match in TOKEN.finditer(self.text):
            escaped, word, number, other = match.groups()
            if escaped is not None:
                tokens.append(("id", "\\" + escaped[1:]))
            elif word is not None:
                tokens.append(("id", word))
            elif number is not None:
                tokens.append(("num", number))
            elif other is not None:
                tokens.append(("op", other))
        return tokens

    def _parse(self, tokens):
        self.position = 0
        self.tokens = tokens
        self._expect("module")
        self.top = self._take()[1]
        self._skip_to(";")
        directions = {}
        while True:
            kind, value = self._take()
            if value == "endmodule":
                break
            if value in ("input", "output", "inout", "wire"):
                msb, lsb = self._range()
                names = [self._take()[1]]
                while self._peek() == ",":
                    self._take()
                    names.append(self._take()[1])
                self._expect(";")
                for name in names:
                    if msb is not None:
                        self.vectors[name] = (msb, lsb)
                    if value != "wire":
                        directions[name] = value
                        self.ports.append((name, value, msb, lsb))
            elif value == "assign":
                left = self._expression()
                self._expect("=")
                right = self._expression()
                self._expect(";")
                for bit_left, bit_right in zip(left, right):
                    self.assigns.append((bit_left, bit_right))
            elif kind == "id":
                name = self._take()[1]
                self._expect("(")
                pins = {}
                while self._peek() != ")":
                    self._expect(".")
                    pin = self._take()[1]
                    self._expect("(")
                    pins[pin] = self._expression() if self._peek() != ")" else []
                    self._expect(")")
                    if self._peek() == ",":
                        self._take()
                self._expect(")")
                self._expect(";")
                self.instances.append((value, name, pins))
            else:
                raise NetlistError(f"{self.path}: cannot read the statement at '{value}'")
        del self.tokens

    def _peek(self):
        return self.tokens[self.position][1]

    def _take(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def _expect(self, value):
        token = self._take()
        if token[1] != value:
            raise NetlistError(f"{self.path}: expected '{value}', found '{token[1]}'")

    def _skip_to(self, value):
        while self._take()[1] != value:
            pass

    def _range(self):
        if self._peek() != "[":
            return None, None
        self._take()
        msb = int(self._take()[1])
        self._expect(":")
        lsb = int(self._take()[1])
        self._expect("]")
        return msb, lsb

    def _expression(self):
        """Bits of a connection, most significant first."""
        if self._peek() == "{":
            self._take()
            bits = self._expression()
            while self._peek() == ",":
                self._take()
                bits += self._expression()
            self._expect("}")
            return bits
        kind, value = self._take()
        if kind == "num":
            return [f"const:{value}"]
        if self._peek() == "[":
            self._take()
            index = int(self._take()[1])
            self._expect("]")
            return [f"{value}[{index}]"]
        if value in self.vectors:
            msb, lsb = self.vectors[value]
            step = -1 if msb >= lsb else 1
            return [f"{value}[{index}]" for index in range(msb, lsb + step, step)]
        return [value]


# Cell models

def kit_models(platform):
    folder = Path(platform) / "verilog/stdcell"
    texts = []
    for name in KIT_FILES:
        path = folder / name
        if not path.is_file():
            raise NetlistError(f"cell model {path} is missing")
        texts.append(path.read_text())
    return texts


def write_cell_models(platform, path, clock_to_output_ns=0.02):
    """Write the kit's RVT models once for every Vt suffix that the netlists use."""
    texts = kit_models(platform)
    # The kit's flops switch with zero delay, so behind a clock tree of zero-delay buffers a simulator
    # may let new data race the clock of the next flop. A 20 ps clock-to-output delay avoids that.
    flop_output = re.compile(r"^([ \t]*buf[ \t]*)(\(\s*QN?\s*,\s*int_fwire_IQN?\s*\)\s*;)", re.M)
    delay = f"#({clock_to_output_ns}) "
    delayed = [flop_output.sub(lambda match: match.group(1) + delay + match.group(2), text) for text in texts]
    if not any(flop_output.search(text) for text in texts):
        raise NetlistError("found no flop output in the kit's sequential models")
    with open(path, "w") as out:
        out.write("// Generated by scripts/scan_flush.py from the kit's RVT cell models\n")
        for suffix in VT_SUFFIXES:
            for text in delayed:
                out.write(text.replace("_ASAP7_75t_R ", f"_ASAP7_75t_{suffix} ")
                          .replace("_ASAP7_75t_R(", f"_ASAP7_75t_{suffix}("))
                out.write("\n")


def model_pins(models_path):
    """Output pins of every module in a model file."""
    outputs = {}
    text = Path(models_path).read_text()
    for match in re.finditer(r"^\s*module\s+(\w+)\s*\((.*?)\);(.*?)^\s*endmodule", text, re.M | re.S):
        name, body = match.group(1), match.group(3)
        pins = set()
        declarations = re.finditer(r"^\s*output\s+(?:reg\s+|logic\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+);",
                                   body, re.M)
        for declaration in declarations:
            pins.update(word.strip() for word in declaration.group(1).split(",") if word.strip())
        outputs[name] = pins
    return outputs


def write_empty_models(netlist, outputs, path):
    """Physical cells (taps, fill, decaps) get empty modules."""
    missing = sorted({master for master, _, pins in netlist.instances
                      if master not in outputs and master != "fakeregfile_128x64" and not pins})
    with open(path, "w") as out:
        out.write("// Generated by scripts/scan_flush.py: physical cells without logic\n")
        for master in missing:
            out.write(f"module {master};\nendmodule\n")
    unknown = sorted({master for master, _, pins in netlist.instances
                      if master not in outputs and master != "fakeregfile_128x64" and pins})
    if unknown:
        raise NetlistError(f"no model for {len(unknown)} cells, such as {unknown[:4]}")


# Chain tracing

def is_buffer(master):
    return re.match(r"(BUF|HB\d)", master) is not None


def is_inverter(master):
    return re.match(r"(INV|CKINV)", master) is not None


def is_scan_flop(master):
    return master.startswith("SDF")


def gate_value(master, values):
    """Output of a simple gate for input values 0, 1 or None (unknown), or None."""
    kind = re.match(r"([A-Z]+\d*)", master).group(1) if re.match(r"[A-Z]", master) else ""

    def v(pin):
        return values.get(pin)

    def and_(*items):
        if any(item == 0 for item in items):
            return 0
        return 1 if all(item == 1 for item in items) else None

    def or_(*items):
        if any(item == 1 for item in items):
            return 1
        return 0 if all(item == 0 for item in items) else None

    def not_(item):
        return None if item is None else 1 - item

    if is_buffer(master):
        return v("A")
    if is_inverter(master):
        return not_(v("A"))
    forms = {
        "NAND2": lambda: not_(and_(v("A"), v("B"))),
        "NOR2": lambda: not_(or_(v("A"), v("B"))),
        "AND2": lambda: and_(v("A"), v("B")),
        "OR2": lambda: or_(v("A"), v("B")),
        "AO22": lambda: or_(and_(v("A1"), v("A2")), and_(v("B1"), v("B2"))),
        "AOI22": lambda: not_(or_(and_(v("A1"), v("A2")), and_(v("B1"), v("B2")))),
        "AO21": lambda: or_(and_(v("A1"), v("A2")), v("B")),
        "AOI21": lambda: not_(or_(and_(v("A1"), v("A2")), v("B"))),
        "OA21": lambda: and_(or_(v("A1"), v("A2")), v("B")),
        "OAI21": lambda: not_(and_(or_(v("A1"), v("A2")), v("B"))),
        "OAI22": lambda: not_(and_(or_(v("A1"), v("A2")), or_(v("B1"), v("B2")))),
    }
    return forms[kind]() if kind in forms else None


class Connectivity:
    def __init__(self, netlist, outputs):
        self.netlist = netlist
        self.loads = defaultdict(list)
        self.driver = {}
        for index, (master, name, pins) in enumerate(netlist.instances):
            cell_outputs = outputs.get(master, {"rdata_out"})
            for pin, bits in pins.items():
                for bit in bits:
                    if pin in cell_outputs:
                        self.driver[bit] = (index, pin)
                    else:
                        self.loads[bit].append((index, pin))
        for left, right in netlist.assigns:
            self.loads[right].append(("assign", left))
            self.driver[left] = ("assign", right)
        self.scan_outputs = {scan_out for _, scan_out, _ in CORE_CHAINS + [REF_CHAIN]}
        self.shift_values = {}

    def scan_successors(self, net):
        """Scan inputs and output ports reached from a net through buffers and inverters."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inversions = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in self.scan_outputs:
                found.append(("port", current, inversions))
            for index, pin in self.loads.get(current, []):
                if index == "assign":
                    pending.append((pin, inversions))
                    continue
                master, _, pins = self.netlist.instances[index]
                if is_scan_flop(master) and pin == "SI":
                    found.append(("flop", index, inversions))
                elif pin == "A" and (is_buffer(master) or is_inverter(master)):
                    step = 1 if is_inverter(master) else 0
                    for bit in pins.get("Y", []):
                        pending.append((bit, inversions + step))
                elif not is_scan_flop(master) and "Y" in pins:
                    # A gate that, with scan_en high, passes this input alone is a scan mux of the link
                    # (the answer registers' AO22x1 after ECO 1).
                    step = self.passes(index, pin)
                    if step is not None:
                        for bit in pins["Y"]:
                            pending.append((bit, inversions + step))
        return found

    def shift_value(self, net, depth=0):
        """Value of a net in shift mode (scan_en and scan_mode high), or None where it depends on state."""
        if net in ("scan_en", "scan_mode"):
            return 1
        if net in ("1'b1", "1'h1"):
            return 1
        if net in ("1'b0", "1'h0"):
            return 0
        if depth > 64 or net not in self.driver:
            return None
        if net in self.shift_values:
            return self.shift_values[net]
        index, pin = self.driver[net]
        if index == "assign":
            value = self.shift_value(pin, depth + 1)
        else:
            master, _, pins = self.netlist.instances[index]
            if is_scan_flop(master) or pin != "Y":
                value = None
            else:
                value = gate_value(master, {name: self.shift_value(bits[0], depth + 1)
                                            for name, bits in pins.items() if name != "Y" and bits})
        self.shift_values[net] = value
        return value

    def passes(self, index, pin):
        """0 or 1 (inversions) if the gate's output follows this input in shift mode, else None."""
        master, _, pins = self.netlist.instances[index]
        values = {name: self.shift_value(bits[0]) for name, bits in pins.items() if name != "Y" and bits}
        outputs = []
        for value in (0, 1):
            values[pin] = value
            outputs.append(gate_value(master, values))
        if outputs == [0, 1]:
            return 0
        if outputs == [1, 0]:
            return 1
        return None

    def source(self, net, through_gates=False):
        """Port or cell behind a net, through buffers, inverters and, for clocks, clock gates."""
        inversions = 0
        for _ in range(256):
            if net not in self.driver:
                return net, inversions
            index, pin = self.driver[net]
            if index == "assign":
                net = pin
                continue
            master, name, pins = self.netlist.instances[index]
            if is_buffer(master) or is_inverter(master):
                inversions += 1 if is_inverter(master) else 0
                net = pins["A"][0]
            elif through_gates and master.startswith("ICG"):
                net = pins["CLK"][0]
            else:
                return f"cell {name} ({master})", inversions
        raise NetlistError(f"no source found for {net} within 256 stages")


def trace_chains(netlist, connectivity):
    """Follow every chain from its scan input, checking enable, clock and coverage."""
    chains = []
    on_chain = {}
    problems = []
    for scan_in, scan_out, clock in CORE_CHAINS + [REF_CHAIN]:
        flops = []
        inversions = 0
        net = scan_in
        while True:
            successors = connectivity.scan_successors(net)
            if len(successors) != 1:
                where = f"after {netlist.instances[flops[-1]][1]}" if flops else f"at {scan_in}"
                described = ", ".join(str(item[1]) if item[0] == "port" else netlist.instances[item[1]][1]
                                      for item in successors) or "nothing"
                problems.append(f"chain {scan_in}: {len(successors)} scan successors {where}: {described}")
                break
            kind, target, path_inversions = successors[0]
            inversions += path_inversions
            if kind == "port":
                if target != scan_out:
                    problems.append(f"chain {scan_in} ends at {target}, expected {scan_out}")
                break
            if target in on_chain:
                problems.append(f"chain {scan_in} reaches {netlist.instances[target][1]} again "
                                f"(already on {on_chain[target]})")
                break
            on_chain[target] = scan_in
            flops.append(target)
            inversions += 1
            net = netlist.instances[target][2]["QN"][0]
        chains.append({"scan_in": scan_in, "scan_out": scan_out, "clock": clock,
                       "flops": flops, "invert": inversions % 2})

    # Enable and clock of every flop on a chain
    for chain in chains:
        for index in chain["flops"]:
            master, name, pins = netlist.instances[index]
            enable, enable_inversions = connectivity.source(pins["SE"][0])
            # An SE that gates make high whenever scan_en is (the answer registers' after ECO 1) serves.
            if (enable != "scan_en" or enable_inversions % 2) and connectivity.shift_value(pins["SE"][0]) != 1:
                problems.append(f"{name}: SE comes from {enable}, not scan_en")
            clock, _ = connectivity.source(pins["CLK"][0], through_gates=True)
            if clock != chain["clock"]:
                problems.append(f"{name}: clocked from {clock}, "
                                f"on the {chain['clock']} chain {chain['scan_in']}")

    flops = [index for index, (master, _, _) in enumerate(netlist.instances) if is_scan_flop(master)]
    missed = [netlist.instances[index][1] for index in flops if index not in on_chain]
    if missed:
        problems.append(f"{len(missed)} scan flops are on no chain, such as {missed[:4]}")
    other_flops = [name for master, name, _ in netlist.instances
                   if re.match(r"(DFF|DHL|DLL|ASYNC)", master)]
    if other_flops:
        problems.append(f"{len(other_flops)} flops or latches without scan, such as {other_flops[:4]}")
    return chains, problems


def expected_lengths(path):
    lengths = []
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if fields:
            lengths += [int(field) for field in fields[2:]]
    return lengths


# Bench

def chain_pattern(chain_index, length):
    """A walking one, a walking zero, then pseudo-random bits."""
    generator = random.Random(1000 + chain_index)
    bits = []
    spot = 3 + chain_index
    for cycle in range(32):
        bits.append(1 if cycle == spot else 0)
    for cycle in range(32):
        bits.append(0 if cycle == spot else 1)
    while len(bits) < length:
        bits.append(generator.getrandbits(1))
    return bits


def write_bench(netlist, chains, path, pattern_path):
    longest = max(len(chain["flops"]) for chain in chains)
    pattern_length = longest + PATTERN_MARGIN
    cycles = pattern_length + longest + 1
    with open(pattern_path, "w") as out:
        for index in range(len(chains)):
            out.write("".join(str(bit) for bit in chain_pattern(index, pattern_length)) + "\n")

    declarations = []
    connections = []
    scan_ports = {"scan_in", REF_CHAIN[0]}
    for name, direction, msb, lsb in netlist.ports:
        width = f" [{msb}:{lsb}]" if msb is not None else ""
        if direction == "input" and name not in scan_ports:
            declarations.append(f"  logic{width} {name} = '0;")
        else:
            declarations.append(f"  wire{width} {name};")
        connections.append(f"    .{name}({name})")

    scan_inputs = ", ".join(chain["scan_in"] for chain in reversed(chains))
    scan_outputs = ", ".join(chain["scan_out"] for chain in reversed(chains))
    lengths = ", ".join(str(len(chain["flops"])) for chain in chains)
    inverts = ", ".join(f"1'b{chain['invert']}" for chain in chains)
    names = ", ".join(f'"{chain["scan_in"]}"' for chain in chains)
    half = SHIFT_PERIOD_NS / 2

    text = f"""// Generated by scripts/scan_flush.py from {netlist.path.name}
`timescale 1ns/1ps

module scan_flush_tb;

  localparam int CHAINS = {len(chains)};
  localparam int PATTERN = {pattern_length};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERT [CHAINS] = '{{{inverts}}};
  localparam string NAME [CHAINS] = '{{{names}}};

{chr(10).join(declarations)}

  {netlist.top} dut (
{("," + chr(10)).join(connections)}
  );

  // Shift clocks, in phase at 100 MHz
  always #{half} core_clk = ~core_clk;
  always #{half} ref_clk = ~ref_clk;

  logic [CHAINS-1:0] drive;
  wire [CHAINS-1:0] observe = {{{scan_outputs}}};
  assign {{{scan_inputs}}} = drive;

  string rows [CHAINS];
  int errors [CHAINS];
  int checked [CHAINS];
  int first_error [CHAINS];

  initial begin
    int file;
    int failed;
    file = $fopen("{pattern_path}", "r");
    if (file == 0) begin
      $fatal(1, "scan: cannot read the patterns");
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(file, "%s", rows[chain]) != 1 || rows[chain].len() != PATTERN) begin
        $fatal(1, "scan: pattern %0d is short", chain);
      end
      errors[chain] = 0;
      checked[chain] = 0;
      first_error[chain] = -1;
    end
    $fclose(file);

    scan_en = 1'b1;
    scan_mode = 1'b1;
    core_rst_n = 1'b1;
    ref_rst_n = 1'b1;
    drive = '0;

    // Drive after the falling edge, sample just before the rising edge.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        drive[chain] = cycle < PATTERN ? (rows[chain][cycle] == "1") : 1'b0;
      end
      #{half - 1};
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;
        logic expected;
        source = cycle - LENGTH[chain];
        if (source >= 0 && source < PATTERN) begin
          expected = (rows[chain][source] == "1") ^ INVERT[chain];
          checked[chain]++;
          if (observe[chain] !== expected) begin
            if (errors[chain] == 0) begin
              first_error[chain] = cycle;
            end
            errors[chain]++;
          end
        end
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0 && checked[chain] == PATTERN) begin
        $display("scan: chain %s length %0d invert %0d: %0d bits shifted, pass",
                 NAME[chain], LENGTH[chain], INVERT[chain], checked[chain]);
      end else begin
        $display("scan: chain %s length %0d invert %0d: %0d of %0d bits wrong, first at cycle %0d, FAIL",
                 NAME[chain], LENGTH[chain], INVERT[chain], errors[chain], checked[chain],
                 first_error[chain]);
        failed++;
      end
    end
    if (failed != 0) begin
      $error("SCAN FLUSH FAIL: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN FLUSH PASS: %0d chains, %0d shift cycles", CHAINS, CYCLES);
    end
    $finish;
  end

endmodule
"""
    Path(path).write_text(text)


def cut_chain(netlist, chains, chain_index, path):
    """Write a copy of the netlist with one scan input of a chain left open."""
    flops = chains[chain_index]["flops"]
    if not flops:
        raise NetlistError(f"chain {chain_index} has no flops to cut")
    master, name, _ = netlist.instances[flops[len(flops) // 2]]
    written = "\\" + name[1:] + " " if name.startswith("\\") else name
    start = netlist.text.find(f"{master} {written}")
    if start < 0:
        raise NetlistError(f"cannot find {name} in {netlist.path}")
    end = netlist.text.index(";", start)
    statement = netlist.text[start:end]
    cut, count = re.subn(r"\.SI\s*\([^)]*\)", ".SI()", statement)
    if count != 1:
        raise NetlistError(f"{name} has {count} SI connections")
    Path(path).write_text(netlist.text[:start] + cut + netlist.text[end:])
    return name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", help="chain lengths written by the stitching step")
    parser.add_argument("--platform", required=True, help="the kit's platform folder")
    parser.add_argument("--out", required=True)
    parser.add_argument("--cut", type=int, metavar="CHAIN",
                        help="simulate a copy with the scan input of the middle flop of CHAIN left open")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        models = out / "cell_models.v"
        write_cell_models(args.platform, models)
        outputs = model_pins(models)
        netlist = Netlist(args.netlist)
        physical = out / "physical_cells.v"
        write_empty_models(netlist, outputs, physical)
        chains, problems = trace_chains(netlist, Connectivity(netlist, outputs))
    except (NetlistError, OSError) as error:
        print(f"scan: {error}")
        return 1

    for index, chain in enumerate(chains):
        print(f"scan: chain {index} {chain['scan_in']} -> {chain['scan_out']} on {chain['clock']}: "
              f"{len(chain['flops'])} flops, output {'inverted' if chain['invert'] else 'true'}")
    if args.chains:
        listed = expected_lengths(args.chains)
        traced = [len(chain["flops"]) for chain in chains]
        if listed != traced:
            problems.append(f"traced lengths {traced} differ from the stitching list {listed}")
    if problems:
        for problem in problems[:20]:
            print(f"scan: {problem}")
        print(f"scan: {len(problems)} stitching faults")
        return 1

    simulated = Path(args.netlist).resolve()
    if args.cut is not None:
        simulated = out / "cut_netlist.v"
        name = cut_chain(netlist, chains, args.cut, simulated)
        print(f"scan: chain {args.cut} cut at the scan input of {name} in {simulated}")

    bench = out / "scan_flush_tb.sv"
    write_bench(netlist, chains, bench, (out / "patterns.txt").resolve())
    files = [bench.resolve(), models.resolve(), physical.resolve(), MACRO_MODEL, simulated]
    (out / "files.f").write_text("".join(f"{path}\n" for path in files))
    print(f"scan: bench {bench}, file list {out / 'files.f'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
