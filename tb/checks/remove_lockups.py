#!/usr/bin/env python3
"""Copy a stitched top netlist with every lockup latch replaced by a buffer, as a bad input for the scan check."""
import re
import sys

source, output = sys.argv[1:3]
text = open(source).read()


def buffer(match):
    block = match.group(0)
    q_net = re.search(r"\.Q\((.*?)\),?\n", block).group(1)
    d_net = re.search(r"\.D\((.*?)\),?\n", block).group(1)
    return f"  sg13g2_buf_1 {match.group(1)} (\n    .X({q_net}),\n    .A({d_net})\n  );"


text, count = re.subn(r"  sg13g2_dllrq_1 (\\g_lockup\[\d+\]\.u_lockup\.u_cell\s*) \(.*?\n  \);", buffer, text, flags=re.S)
if count != 32:
    sys.exit(f"expected 32 lockup latches, found {count}")
open(output, "w").write(text)
