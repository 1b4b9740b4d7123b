# deliberate test bug: a tap accumulate path misses setup by 10 ps in shift mode at the fast corner
import os
import re
import shutil
import sys

source, target = sys.argv[1:3]
shutil.copytree(source, target, dirs_exist_ok=True)
path = os.path.join(target, "shift_fast_1p32V_m40C.rpt")
with open(path) as handle:
    text = handle.read()
with open(path, "w") as handle:
    handle.write(re.sub(r"^tap setup \S+", "tap setup -0.0100", text, count=1, flags=re.M))
