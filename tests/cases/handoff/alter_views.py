#!/usr/bin/env python3
"""Copy of the partition's hand-off views with two faults"""

import re
import shutil
import sys

source, target = sys.argv[1], sys.argv[2]
shutil.rmtree(target, ignore_errors=True)
shutil.copytree(source, target)

# Raise the first table value above 20 ps in the slow view by 3%
path = f"{target}/bsr_partition_SS.lib"
text = open(path).read()
for match in re.finditer(r"values\s*\(\s*\"([^\"]*)\"", text):
    numbers = match.group(1).split(",")
    big = [index for index, value in enumerate(numbers) if float(value) > 20.0]
    if big:
        numbers[big[0]] = f"{float(numbers[big[0]]) * 1.03:.4f}"
        start, end = match.span(1)
        text = text[:start] + ",".join(numbers) + text[end:]
        print(f"CASE: raised a slow-view table value to {numbers[big[0]]}")
        break
else:
    sys.exit("CASE: no table value above 20 in the slow view")
open(path, "w").write(text)

# Drop one wire declaration from the routed netlist
path = f"{target}/bsr_partition.v"
lines = open(path).readlines()
index = next(number for number, line in enumerate(lines) if line.lstrip().startswith("wire "))
print(f"CASE: dropped netlist line {index + 1}: {lines[index].strip()}")
del lines[index]
open(path, "w").writelines(lines)
