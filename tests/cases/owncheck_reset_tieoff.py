import re
import sys
from pathlib import Path

# a copy of a netlist in which the flops of one register have their reset pin tied high,
# so that they start unknown and stay so until they load
source, target, register = sys.argv[1:4]
text = Path(source).read_text()
pattern = re.compile(r"(sg13g2_s?df\w+\s+\\?" + re.escape(register) + r"(?:\[\d+\])?\$\S*\s*\()(.*?)(\);)", re.S)
count = 0


def tie(match):
    global count
    count += 1
    return match.group(1) + re.sub(r"\.RESET_B\([^()]*\)", ".RESET_B(1'b1)", match.group(2)) + match.group(3)


text = pattern.sub(tie, text)
if count == 0:
    sys.exit(f"no flop of {register} in {source}")
Path(target).write_text(text)
print(f"{target}: the reset of {count} flops of {register} is tied off")
