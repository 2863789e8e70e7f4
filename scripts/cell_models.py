"""Run-time copies of the kit's cell models for netlist simulation."""

import pathlib
import re
import sys

# Usage: python3 scripts/cell_models.py KIT_VERILOG_DIR OUTPUT_DIR
source, target = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
target.mkdir(parents=True, exist_ok=True)

# Every flavour
# The kit's models name the RVT cells only. LVT and SLVT cells behave the same, so the copies carry their
# names. The primitives, which several files repeat, go once into a file that is read first.
primitives = {}
pattern = re.compile(r"^primitive\s+(\w+).*?^endprimitive\b", re.M | re.S)
for path in sorted(source.glob("asap7sc7p5t_*.v")):
    text = path.read_text()
    for match in pattern.finditer(text):
        primitives.setdefault(match.group(1), match.group(0))
    modules = pattern.sub("", text)
    (target / path.name).write_text(modules)
    for flavour in ("L", "SL"):
        copy = modules.replace("_ASAP7_75t_R ", "_ASAP7_75t_%s " % flavour).replace("_ASAP7_75t_R(", "_ASAP7_75t_%s(" % flavour)
        (target / path.name.replace("RVT", flavour + "VT")).write_text(copy)
(target / "asap7sc7p5t_0_primitives.v").write_text("\n\n".join(primitives.values()) + "\n")

# Registers with nonblocking updates
# The kit's register models update through primitives in the active region, so with zero-delay cells a flop
# can take its neighbour's new bit in the same edge. These models keep the ports and functions.
behaviour = {
    "SDFH": "always @(posedge CLK) QN <= ~(SE ? SI : D);",
    "SDFL": "always @(negedge CLK) QN <= ~(SE ? SI : D);",
    "DFFHQN": "always @(posedge CLK) QN <= ~D;",
    "DFFHQ": "always @(posedge CLK) Q <= D;",
    "DFFLQN": "always @(negedge CLK) QN <= ~D;",
    "DFFLQ": "always @(negedge CLK) Q <= D;",
    "DFFASRHQN": "always @(posedge CLK or negedge RESETN or negedge SETN)\n"
                 "    if (!RESETN) QN <= 1'b1; else if (!SETN) QN <= 1'b0; else QN <= ~D;",
    "DHL": "always @* if (CLK) Q <= D;",
    "DLL": "always @* if (!CLK) Q <= D;",
    "ICG": "reg enable;\n  always @* if (!CLK) enable <= ENA | SE;\n  assign GCLK = CLK & enable;",
}
models = []
for path in sorted(source.glob("asap7sc7p5t_SEQ_*.v")):
    for name, ports in re.findall(r"^module\s+(\w+)\s*\(([^)]*)\)", path.read_text(), re.M):
        family = re.match(r"([A-Z]+?)(x\d|$)", name.split("_")[0]).group(1)
        if family not in behaviour:
            raise SystemExit("no register model for " + name)
        ports = [port.strip() for port in ports.split(",")]
        for flavour in ("R", "L", "SL"):
            lines = ["module %s(%s);" % (name[:-1] + flavour, ", ".join(ports))]
            for port in ports:
                if port in ("Q", "QN"):
                    lines.append("  output reg %s;" % port)
                elif port == "GCLK":
                    lines.append("  output %s;" % port)
                else:
                    lines.append("  input %s;" % port)
            lines += ["  " + behaviour[family], "endmodule", ""]
            models.append("\n".join(lines))
for path in target.glob("asap7sc7p5t_SEQ_*.v"):
    path.unlink()
(target / "asap7sc7p5t_registers.v").write_text("\n".join(models))

# Cells without logic
# Taps, fillers and decaps stand in a placed netlist with no connection.
physical = ["DECAPx10", "DECAPx1", "DECAPx2", "DECAPx2b", "DECAPx4", "DECAPx6", "FILLER", "FILLERxp5", "TAPCELL",
            "TAPCELL_WITH_FILLER"]
empty = ["module %s_ASAP7_75t_%s;\nendmodule\n" % (name, flavour) for name in physical for flavour in ("R", "L", "SL")]
(target / "asap7sc7p5t_physical.v").write_text("\n".join(empty))
