#!/usr/bin/env python3
# ==========================================================================
# write_case.py -- netlists of the end-proof case of scripts/eco_cones.py
# ==========================================================================
"""Write layout.v and new.v beside this script. Both have two ends over
twenty inputs, too many for the exhaustive compare. out_same is the parity
of the inputs in both, built in another order in the new netlist. out_rare
is the parity in the layout; in the new netlist it differs where the
inputs alternate 1, 0, 1, ..., which none of the compare's random patterns
meets."""

from pathlib import Path

WIDTH = 20
XOR = "XOR2xp5_ASAP7_75t_L"
AND = "AND2x2_ASAP7_75t_L"
INV = "INVx1_ASAP7_75t_L"


class Writer:
    def __init__(self):
        self.lines = []
        self.wires = []
        self.count = 0

    def gate(self, master, inputs, output=None):
        self.count += 1
        if output is None:
            output = f"n{self.count}"
            self.wires.append(output)
        pins = ", ".join(f".{pin}({net})" for pin, net in inputs.items())
        self.lines.append(f"  {master} g{self.count} ({pins}, .Y({output}));")
        return output

    def chain(self, master, nets, output):
        current = nets[0]
        for index, net in enumerate(nets[1:], 1):
            current = self.gate(master, {"A": current, "B": net},
                                output if index == len(nets) - 1 else None)
        return current

    def text(self, note):
        head = [f"// Written by tests/cases/eco_cones/write_case.py: {note}",
                "module top (in, out_rare, out_same);",
                f"  input [{WIDTH - 1}:0] in;",
                "  output out_rare;",
                "  output out_same;"]
        head += [f"  wire {wire};" for wire in self.wires]
        return "\n".join(head + self.lines + ["endmodule", ""])


def inputs():
    return [f"in[{bit}]" for bit in range(WIDTH)]


def layout():
    writer = Writer()
    writer.chain(XOR, inputs(), "out_rare")
    writer.chain(XOR, inputs(), "out_same")
    return writer.text("the layout's netlist")


def new():
    writer = Writer()
    parity = writer.chain(XOR, inputs(), None)
    literals = [net if bit % 2 == 0 else writer.gate(INV, {"A": net}) for bit, net in enumerate(inputs())]
    match = writer.chain(AND, literals, None)
    writer.gate(XOR, {"A": parity, "B": match}, "out_rare")
    inverted = writer.gate(INV, {"A": writer.chain(XOR, list(reversed(inputs())), None)})
    writer.gate(INV, {"A": inverted}, "out_same")
    return writer.text("the new netlist")


def main():
    folder = Path(__file__).resolve().parent
    (folder / "layout.v").write_text(layout())
    (folder / "new.v").write_text(new())


if __name__ == "__main__":
    main()
