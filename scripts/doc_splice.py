#!/usr/bin/env python3
"""Replace a written table in a document with the text on standard input. The table starts at the
line '.. Written by scripts/NAME' and ends at the line '.. End of the written table.'"""
import sys

END = ".. End of the written table."


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: doc_splice.py DOCUMENT SCRIPT_NAME < TABLE")
    document, script = sys.argv[1], sys.argv[2]
    table = sys.stdin.read().rstrip("\n").split("\n")
    start_marker = f".. Written by scripts/{script}"
    if not table[0].startswith(start_marker):
        sys.exit(f"doc_splice: the table does not start with '{start_marker}'")
    lines = open(document).read().split("\n")
    starts = [index for index, line in enumerate(lines) if line.startswith(start_marker)]
    if len(starts) != 1:
        sys.exit(f"doc_splice: {document} holds {len(starts)} tables written by {script}, not one")
    try:
        end = lines.index(END, starts[0])
    except ValueError:
        sys.exit(f"doc_splice: the table of {script} in {document} has no end line")
    lines[starts[0]:end] = table + [""]
    with open(document, "w") as out:
        out.write("\n".join(lines))


if __name__ == "__main__":
    main()
