#!/usr/bin/env python3
"""Copy the MBIST controller with its quiet cycle after the rising BIST enable removed, as a bad input for
the SRAM wrappers' assertions: the March then enables the RAMs in the cycle after the edge."""
import sys

source, output = sys.argv[1], sys.argv[2]
text = open(source).read()
entry = text.index("STATE_ENTER: begin")
step = text.index("if (wait_count == 2'd2) begin", entry)
if step > text.index("STATE_MARCH: begin", entry):
    sys.exit("sram_rule_fault: no March start found in the enter state of " + source)
text = text[:step] + "if (wait_count == 2'd1) begin" + text[step + len("if (wait_count == 2'd2) begin"):]
open(output, "w").write(text)
print("sram_rule_fault: %s written, the March starts in the cycle bist_en rises" % output)
