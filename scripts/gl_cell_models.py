#!/usr/bin/env python3
# usage: gl_cell_models.py OUTPUT KIT_DIR NETLIST...
# Cell models for a zero-delay simulation of the final netlists on Verilator or Icarus. Combinational
# cells are the kit's RVT models with their timing removed, and each LVT and SLVT cell is the RVT model
# of the same function under its own name. The kit writes its flip-flops and latches as user-defined
# primitives, which Verilator does not take, so those cells are written here as plain processes and
# checked against the kit's port list.

import re
import sys

KIT_FILES = (
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "empty.v",
)

# flip-flops update by non-blocking assignment, so a flop behind a longer clock path still captures the
# old value of its neighbour without the clock-to-output delay that the Icarus scan models need. The
# state is a variable of its own because Verilator gives a random start value (--x-initial unique) to
# variables but not to an output that it merges with the net outside
SEQUENTIAL = (
    (r"SDFHx\d+", ("QN", "D", "SE", "SI", "CLK"),
     "  output QN;\n  input D, SE, SI, CLK;\n  reg state;\n\n  assign QN = state;\n"
     "  always @(posedge CLK) state <= ~(SE ? SI : D);\n"),
    (r"DFFHQNx\d+", ("QN", "D", "CLK"),
     "  output QN;\n  input D, CLK;\n  reg state;\n\n  assign QN = state;\n"
     "  always @(posedge CLK) state <= ~D;\n"),
    # set wins when both are asserted, as in the kit's table
    (r"DFFASRHQNx1", ("QN", "D", "RESETN", "SETN", "CLK"),
     "  output QN;\n  input D, RESETN, SETN, CLK;\n  reg state;\n\n  assign QN = state;\n"
     "  always @(posedge CLK or negedge RESETN or negedge SETN)\n"
     "    if (!SETN) state <= 1'b0;\n"
     "    else if (!RESETN) state <= 1'b1;\n"
     "    else state <= ~D;\n"),
    (r"DLLx\d+", ("Q", "D", "CLK"),
     "  output Q;\n  input D, CLK;\n  reg state;\n\n  assign Q = state;\n"
     "  always_latch if (!CLK) state = D;\n"),
    # the clock gate: a latch open while CLK is low holds ENA or SE, and GCLK is CLK and the latch, as in
    # the kit's model
    (r"ICGx\d+", ("GCLK", "ENA", "SE", "CLK"),
     "  output GCLK;\n  input ENA, SE, CLK;\n  reg state;\n\n  assign GCLK = CLK & state;\n"
     "  always_latch if (!CLK) state = ENA | SE;\n"),
)


def sequential_model(cell, base, header):
    kind = re.sub(r"_ASAP7_75t_R$", "", base)
    ports = tuple(name.strip() for name in header.split("(", 1)[1].split(")", 1)[0].split(","))
    for pattern, expected, body in SEQUENTIAL:
        if re.fullmatch(pattern, kind):
            if sorted(ports) != sorted(expected):
                sys.exit(f"{cell}: kit ports {ports}, the model has {expected}")
            return f"module {cell} ({', '.join(expected)});\n{body}endmodule"
    sys.exit(f"no two-state model of the sequential cell {cell}")


def main():
    target, kit, netlists = sys.argv[1], sys.argv[2], sys.argv[3:]
    if not netlists:
        sys.exit("usage: gl_cell_models.py OUTPUT KIT_DIR NETLIST...")

    used = set()
    for netlist in netlists:
        with open(netlist) as handle:
            used.update(re.findall(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s", handle.read(), re.M))
    if not used:
        sys.exit("no kit cells in " + " ".join(netlists))

    text = ""
    for name in KIT_FILES:
        with open(f"{kit}/{name}") as handle:
            text += handle.read() + "\n"

    parts = []
    missing = []
    sequential = 0
    for cell in sorted(used):
        base = re.sub(r"_ASAP7_75t_(R|L|SL)$", "_ASAP7_75t_R", cell)
        found = re.search(rf"^module {base}\b.*?^endmodule", text, re.S | re.M)
        if not found:
            missing.append(cell)
            continue
        body = found.group(0)
        if "altos_" in body:
            parts.append(sequential_model(cell, base, body.split(";", 1)[0]))
            sequential += 1
            continue
        body = re.sub(r"^\s*// Timing$.*?^endmodule", "endmodule", body, flags=re.S | re.M)
        body = re.sub(r"^\s*specify$.*?^\s*endspecify$", "", body, flags=re.S | re.M)
        body = re.sub(r"^\s*reg notifier;$", "", body, flags=re.M)
        body = re.sub(r"^\s*wire delayed_.*$", "", body, flags=re.M)
        body = body.replace("delayed_", "")
        parts.append(body.replace(base, cell, 1))
    if missing:
        sys.exit("no kit model of " + " ".join(missing))

    with open(target, "w") as handle:
        handle.write("`timescale 1ns/1ps\n" + "\n".join(parts) + "\n")
    print(f"{len(used)} cell types modelled in {target}, {sequential} of them sequential")


if __name__ == "__main__":
    main()
