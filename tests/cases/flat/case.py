#!/usr/bin/env python3
import argparse
from pathlib import Path

FLOP = "DFFHQNx1_ASAP7_75t_L"
INVERTER = "INVx1_ASAP7_75t_L"
BUFFER = "BUFx2_ASAP7_75t_L"
CLOCK_BUFFER = "BUFx4_ASAP7_75t_L"
DELAY = "HB4xp67_ASAP7_75t_L"
FANOUT = 16

TOP_PORTS = [("clk", "input", 1), ("rst_n", "input", 1), ("reg_clk", "input", 1), ("reg_rst_n", "input", 1),
             ("trv_valid", "input", 1), ("trv_data", "input", 384), ("trv_ready", "output", 1),
             ("dist_valid", "output", 1), ("dist_data", "output", 35), ("dist_ready", "input", 1),
             ("hit_valid", "output", 1), ("hit_data", "output", 136), ("hit_ready", "input", 1),
             ("reg_req", "input", 1), ("reg_we", "input", 1), ("reg_addr", "input", 16),
             ("reg_wdata", "input", 32), ("reg_ack", "output", 1), ("reg_rdata", "output", 32),
             ("scan_en", "input", 1), ("scan_in", "input", 36), ("scan_out", "output", 36)]
SLICE_PORTS = [("clk", "input", 1), ("rst_n", "input", 1), ("qw_valid", "input", 1), ("qw_data", "input", 384),
               ("qw_credit", "output", 1), ("res_valid", "output", 1), ("res_data", "output", 136),
               ("res_ready", "input", 1), ("scan_en", "input", 1), ("scan_in", "input", 4),
               ("scan_out", "output", 4)]


def bits(name, width):
    return [name] if width == 1 else [f"{name}[{index}]" for index in range(width)]


class Level:
    def __init__(self, name, ports):
        self.name = name
        self.ports = ports
        self.cells = []
        self.nets = {}
        self.wires = set()
        self.sinks = {}
        for port, direction, width in ports:
            for bit in bits(port, width):
                self.nets[bit] = [("P", bit, "I" if direction == "input" else "O")]

    def connect(self, net, instance, pin, direction):
        if net not in self.nets:
            self.nets[net] = []
            self.wires.add(net)
        self.nets[net].append(("I", f"{instance}:{pin}", direction))

    def cell(self, master, name, pins):
        self.cells.append((master, name, pins))
        for pin, (net, direction) in pins.items():
            if net is not None:
                self.connect(net, name, pin, direction)

    def flop(self, name, clock, data, output):
        self.cell(FLOP, name, {"CLK": (None, "I"), "D": (data, "I"), "QN": (output, "O")})
        self.sinks.setdefault(clock, []).append(self.cells[-1])

    # two levels of buffers below each clock, so that the top's registers and the slice's see the same depth
    def clock_trees(self):
        for clock, sinks in self.sinks.items():
            for level in range(2):
                parents = []
                for group in range(0, len(sinks), FANOUT):
                    name = f"{clock}_tree_{level}_{group // FANOUT}"
                    for _, sink, pins in sinks[group:group + FANOUT]:
                        pin = "CLK" if "CLK" in pins else "A"
                        pins[pin] = (name, "I")
                        self.connect(name, sink, pin, "I")
                    self.cell(CLOCK_BUFFER, f"{name}_buffer", {"A": (None, "I"), "Y": (name, "O")})
                    parents.append(self.cells[-1])
                sinks = parents
            for _, sink, pins in sinks:
                pins["A"] = (clock, "I")
                self.connect(clock, sink, "A", "I")

    def verilog(self):
        lines = [f"module {self.name} ({', '.join(port for port, _, _ in self.ports)});"]
        for port, direction, width in self.ports:
            lines.append(f"  {direction} {'' if width == 1 else f'[{width - 1}:0] '}{port};")
        for wire in sorted(self.wires):
            lines.append(f"  wire {wire};")
        for master, name, pins in self.cells:
            connections = ", ".join(f".{pin}({'' if net is None else net})" for pin, (net, _) in pins.items())
            lines.append(f"  {master} {name} ({connections});")
        lines.append("endmodule")
        return "\n".join(lines) + "\n"

    def spef(self):
        lines = ['*SPEF "IEEE 1481-1998"', f'*DESIGN "{self.name}"', '*DATE ""', '*VENDOR ""', '*PROGRAM ""',
                 '*VERSION ""', '*DESIGN_FLOW ""', "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER [ ]",
                 "*T_UNIT 1 PS", "*C_UNIT 1 FF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", ""]
        for net, pins in self.nets.items():
            if len(pins) < 2:
                continue
            driver = next(pin for pin in pins if (pin[0] == "P") == (pin[2] == "I"))
            lines += [f"*D_NET {net} {0.5 * (len(pins) + 1):g}", "*CONN"]
            lines += [f"*{kind} {node} {direction}" for kind, node, direction in pins]
            lines += ["*CAP", f"1 {net}:1 0.5"]
            lines += [f"{number} {node} 0.5" for number, (_, node, _) in enumerate(pins, 2)]
            lines += ["*RES", f"1 {driver[1]} {net}:1 5"]
            lines += [f"{number} {net}:1 {node} 10" for number, (_, node, _) in
                      enumerate([pin for pin in pins if pin is not driver], 2)]
            lines += ["*END", ""]
        return "\n".join(lines) + "\n"


def build_slice():
    level = Level("rtu_slice", SLICE_PORTS)
    for port, direction, width in SLICE_PORTS:
        if port == "clk":
            continue
        for index, bit in enumerate(bits(port, width)):
            level.flop(f"{port}_q_{index}", "clk", bit, None if direction == "input" else bit)
    level.clock_trees()
    return level


def build_top(late):
    level = Level("rufiji_rtu", TOP_PORTS)
    for port, direction, width in TOP_PORTS:
        if port in ("clk", "reg_clk", "scan_en") or port.startswith("scan_"):
            continue
        clock = "reg_clk" if port.startswith("reg_") else "clk"
        for index, bit in enumerate(bits(port, width)):
            if direction == "input":
                # hold buffer behind an input with no minimum delay outside
                delayed = f"{port}_delayed_{index}"
                level.cell(DELAY, f"{port}_delay_{index}", {"A": (bit, "I"), "Y": (delayed, "O")})
                level.flop(f"{port}_q_{index}", clock, delayed, "slice_rst_n" if port == "rst_n" else None)
            else:
                level.flop(f"{port}_q_{index}", clock, bit, bit)
    for chain in range(32, 36):
        delayed = f"scan_in_delayed_{chain}"
        level.cell(DELAY, f"scan_in_delay_{chain}", {"A": (f"scan_in[{chain}]", "I"), "Y": (delayed, "O")})
        level.flop(f"scan_q_{chain}", "reg_clk" if chain == 35 else "clk", delayed, f"scan_out[{chain}]")

    # queue writes, shared by every slice
    level.flop("qw_valid_q", "clk", "qw_valid", "qw_valid")
    for index in range(384):
        level.flop(f"qw_data_q_{index}", "clk", f"qw_data_{index}", f"qw_data_{index}")

    for slice_index in range(8):
        instance = f"u_slice{slice_index}"
        level.flop(f"res_ready_q_{slice_index}", "clk", f"res_ready_{slice_index}", f"res_ready_{slice_index}")
        pins = {"clk": ("clk", "I"), "rst_n": ("slice_rst_n", "I"), "qw_valid": ("qw_valid", "I"),
                "qw_credit": (f"qw_credit_{slice_index}", "O"), "res_valid": (f"res_valid_{slice_index}", "O"),
                "res_ready": (f"res_ready_{slice_index}", "I"), "scan_en": ("scan_en", "I")}
        for index in range(384):
            pins[f"qw_data[{index}]"] = (f"qw_data_{index}", "I")
        for index in range(136):
            pins[f"res_data[{index}]"] = (f"res_data_{slice_index}_{index}", "O")
        for index in range(4):
            chain = 4 * slice_index + index
            delayed = f"scan_in_delayed_{chain}"
            level.cell(DELAY, f"scan_in_delay_{chain}", {"A": (f"scan_in[{chain}]", "I"), "Y": (delayed, "O")})
            pins[f"scan_in[{index}]"] = (delayed, "I")
            pins[f"scan_out[{index}]"] = (f"scan_out[{chain}]", "O")
        level.cell("rtu_slice", instance, pins)

        # hold buffers on the slice outputs, as the top's repair puts there
        outputs = [f"qw_credit_{slice_index}", f"res_valid_{slice_index}"]
        outputs += [f"res_data_{slice_index}_{index}" for index in range(136)]
        for net in outputs:
            level.cell(DELAY, f"{net}_delay", {"A": (net, "I"), "Y": (f"{net}_delayed", "O")})
            level.flop(f"{net}_q", "clk", f"{net}_delayed", None)
    level.clock_trees()

    # a long path for setup at the slow corner, and a late capture clock for hold at the fast one
    if late:
        net = "trv_ready"
        for index in range(110):
            level.cell(INVERTER, f"chain_{index}_inverter", {"A": (net, "I"), "Y": (f"chain_{index}", "O")})
            net = f"chain_{index}"
        clock = "clk"
        for index in range(20):
            level.cell(BUFFER, f"skew_{index}_buffer", {"A": (clock, "I"), "Y": (f"skew_{index}", "O")})
            clock = f"skew_{index}"
        level.cell(FLOP, "chain_q", {"CLK": (clock, "I"), "D": (net, "I"), "QN": (None, "O")})
        level.cell(FLOP, "skew_q", {"CLK": (clock, "I"), "D": ("trv_ready", "I"), "QN": (None, "O")})
    return level


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", required=True, type=Path)
    parser.add_argument("--late", action="store_true")
    options = parser.parse_args()
    options.output.mkdir(parents=True, exist_ok=True)
    for level in (build_slice(), build_top(options.late)):
        (options.output / f"{level.name}.v").write_text(level.verilog())
        (options.output / f"{level.name}.spef").write_text(level.spef())


if __name__ == "__main__":
    main()
