# deliberate test bug: the synthesized netlist gains 4,000 NAND gates that drive nothing
import sys

source, target = sys.argv[1:3]
with open(source) as handle:
    text = handle.read()
end = text.rindex("endmodule")
extra = "".join(f"  sg13g2_nand2_1 extra_{index} (.A(clk), .B(clk), .Y());\n" for index in range(4000))
with open(target, "w") as handle:
    handle.write(text[:end] + extra + text[end:])
