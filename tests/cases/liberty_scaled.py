# A copy of a Liberty view with every table value multiplied by a factor: delays, transitions and constraints.
import re
import sys

source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])


def scaled(match):
    numbers = [f"{float(text) * factor:.5f}" for text in re.split(r"[,\s]+", match.group(2).strip()) if text]
    return f'{match.group(1)}"{", ".join(numbers)}"'


text = open(source).read()
result, count = re.subn(r'(values\s*\(\s*)"([^"]*)"', scaled, text)
if not count:
    sys.exit(f"no tables in {source}")
open(target, "w").write(result)
print(f"{target}: {count} tables of {source} scaled by {factor}")
