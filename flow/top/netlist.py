"""Copy the synthesized top netlist, without parameters on the black-boxed tiles.

yosys-slang gives a black-boxed module's instance the localparams of the module's generate
blocks as parameters, and OpenSTA's Verilog reader fails on them. A hardened tile takes no
parameters, so they are dropped.

    python3 flow/top/netlist.py 1_2_yosys.v build/pau_top/synth.v
"""

import re
import sys

text = open(sys.argv[1]).read()
text, count = re.subn(r"^(\s*pau_tile) #\(\n(?:.*\n)*?\s*\) (\\\S+|\w+)\s*\(", r"\1 \2 (", text, flags=re.MULTILINE)
print(f"netlist: parameters dropped on {count} tile instances")
open(sys.argv[2], "w").write(text)
