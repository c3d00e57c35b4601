#!/usr/bin/env python3
# Deliberate fault for the four-state simulation: the register file's reset no
# longer clears s_axi_bresp, which then stays unknown until the first write.
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
source = (ROOT / "rtl" / "korhogo_regs.sv").read_text()
line = "      s_axi_bresp  <= RESP_OKAY;\n"
reset_branch = "      s_axi_bvalid <= 1'b0;\n" + line
if source.count(reset_branch) != 1:
    print("the reset branch of s_axi_bresp was not found exactly once")
    sys.exit(1)
output = pathlib.Path(sys.argv[1])
output.parent.mkdir(parents=True, exist_ok=True)
output.write_text(source.replace(reset_branch, "      s_axi_bvalid <= 1'b0;\n"))
print(f"wrote {output} without the reset of s_axi_bresp")
