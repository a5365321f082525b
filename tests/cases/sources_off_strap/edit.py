# The feed points as written, with the first VDD point moved 5 um east, off its M9 strap
import os
import re
import subprocess
import sys

sources = os.path.join(sys.argv[1], "sources.toml")
subprocess.run([sys.executable, "scripts/power_sources.py", "--def", os.environ["CHECK_DEF"], "--output", sources], check=True)
text = open(sources).read()
text, count = re.subn(r'(sources\.VDD = \[\["M9", )([0-9.]+)', lambda match: f"{match.group(1)}{float(match.group(2)) + 5:g}", text)
if count != 1:
    sys.exit("no VDD feed point written")
open(sources, "w").write(text)
