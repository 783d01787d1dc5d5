#!/usr/bin/env python3
"""Writes the except list of the ECO configurations' [frozen] table from the ECO's change report.

usage: frozen_except.py CHANGE_REPORT CONFIG...   (rewrites the list in place)
       frozen_except.py --check CHANGE_REPORT CONFIG...   (fails if a list differs from the report)
"""

import re
import sys

BEGIN = "except = [\n"
END = "]\n"


def entries(report):
    removed = []
    sinks = []
    leaves = []
    for line in open(report):
        words = line.replace("\\", "").split()
        if words and words[0] == "removed":
            removed.append(words[1])
        elif words and words[0] == "clock_sink":
            sinks.append(words[1])
        elif words and words[0] == "added" and words[1].startswith("eco_clkbuf_"):
            leaves.append(words[1])
    lines = ["    # new flops of the peak-fill register, new adc_clk sinks\n"]
    lines += ['    "%s",\n' % name for name in sorted(sinks)]
    if leaves:
        lines.append("    # new adc_clk leaf buffers beside them, where no leaf near them had room under the fanout limit\n")
        lines += ['    "%s",\n' % name for name in sorted(leaves)]
    lines.append("    # gates of the old cones of u_regring.u_port5.result_q[10:0], swept once nothing read them\n")
    lines += ['    "%s",\n' % name for name in sorted(removed)]
    return "".join(lines)


def main():
    check = sys.argv[1] == "--check"
    arguments = sys.argv[2:] if check else sys.argv[1:]
    if len(arguments) < 2:
        raise SystemExit(__doc__)
    block = entries(arguments[0])
    failed = False
    for config in arguments[1:]:
        text = open(config).read()
        match = re.search(re.escape(BEGIN) + r"(.*?)" + re.escape(END), text, re.S)
        if not match:
            raise SystemExit("frozen_except: no except list in " + config)
        if check:
            if match.group(1) != block:
                print("FAIL  %s: the except list differs from %s" % (config, arguments[0]))
                failed = True
            else:
                print("ok    %s: the except list matches the ECO's changes" % config)
        else:
            text = text[:match.start(1)] + block + text[match.end(1):]
            open(config, "w").write(text)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
