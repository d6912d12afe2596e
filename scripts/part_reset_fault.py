#!/usr/bin/env python3
"""Copy the partition with its core reset synchronizer's test bypass tied on, as a bad input for the partition
bench's reset run: the partition then leaves reset as the pin rises and takes the commands offered at the
first edge after it."""
import sys

source, output = sys.argv[1], sys.argv[2]
text = open(source).read()
instance = text.index("lzs_reset_sync u_reset_core (")
pin = text.index(".scan_mode(scan_mode)", instance)
if pin > text.index(");", instance):
    sys.exit("part_reset_fault: no scan_mode pin found on u_reset_core in " + source)
text = text[:pin] + ".scan_mode(1'b1)" + text[pin + len(".scan_mode(scan_mode)"):]
open(output, "w").write(text)
print("part_reset_fault: %s written, the core reset bypasses its synchronizer" % output)
