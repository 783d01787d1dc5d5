#!/usr/bin/env python3
"""Name the flip-flops of the RTL's unpacked register arrays as a Yosys reading of the RTL names them.

Synthesis names each bit of an unpacked array by element and bit (u_eq.product[1][0][18]). The Yosys slang
frontend, which the sign-off RTL check reads the design with, lays an unpacked array out as one vector
with element 0 at the most significant end, row by row, and names its bits by their place in that vector
(u_eq.product[132]). The two names of one flip-flop then differ, and the check has to find each of the 594
array flip-flops' partners by search, which on one layout of the standard outline did not find them (design
review, K4). This script gives those flip-flops, their output nets and every name derived from them the
vector name in the netlist, so that the check pairs them by name. The synthesis hints keep the element
names; the project's own equivalence proof takes the netlist back to them with --elements first, a renaming
that changes no cell and no connection.

A bit of element e (counted row by row over the unpacked dimensions, N elements of W bits) and bit b takes
the vector index (N - 1 - e) * W + b.

The table below follows the RTL at 13 equalizer taps. The script fails if a flip-flop of the netlist is
named by more than one index and is not in the table, if an index lies outside its array, or if an array
of the table has no flip-flop, so that a change of the tap count or a new register array stops synthesis.

usage: flat_array_names.py NETLIST_IN NETLIST_OUT
       flat_array_names.py --elements NETLIST_IN NETLIST_OUT   (the inverse, for a proof with the hints)
       flat_array_names.py --self-test
"""

import re
import sys

# array: (unpacked dimensions, bits per element)
ARRAYS = {
    "u_eq.history_x0": ([6], 8),
    "u_eq.history_x1": ([6], 8),
    "u_eq.folded": ([2, 7], 9),
    "u_eq.product": ([2, 7], 19),
    "u_eq.even_sum": ([2], 22),
    "u_eq.odd_sum": ([2], 22),
    "u_interp.tags_pipe": ([3], 8),
}

NAME = re.compile(r"(?<=[\\$])([A-Za-z_][A-Za-z0-9_.]*)((?:\[[0-9]+\]){2,})(?!\[)")
# a flip-flop instance as synthesis names it: output net name, then $_DFF.._
FLOP = re.compile(r"^\s*sg13g2_\w+\s+\\([A-Za-z_][A-Za-z0-9_.]*)((?:\[[0-9]+\]){2,})\$_[A-Z0-9_]+_\s")


class Failure(Exception):
    pass


def flat_index(array, indexes):
    dims, width = ARRAYS[array]
    if len(indexes) != len(dims) + 1:
        raise Failure(f"{array}{''.join(f'[{i}]' for i in indexes)}: {len(indexes)} indexes, "
                      f"expected {len(dims) + 1}")
    *element, bit = indexes
    if bit >= width or any(i >= d for i, d in zip(element, dims)):
        raise Failure(f"{array}{''.join(f'[{i}]' for i in indexes)}: index outside "
                      f"{''.join(f'[{d}]' for d in dims)} of {width} bits")
    count = 1
    for d in dims:
        count *= d
    e = 0
    for i, d in zip(element, dims):
        e = e * d + i
    return (count - 1 - e) * width + bit


def element_indexes(array, index):
    dims, width = ARRAYS[array]
    count = 1
    for d in dims:
        count *= d
    if index >= count * width:
        raise Failure(f"{array}[{index}]: index outside {count * width} bits")
    e, bit = count - 1 - index // width, index % width
    element = []
    for d in reversed(dims):
        element.insert(0, e % d)
        e //= d
    return element + [bit]


FLAT_NAME = re.compile(r"(?<=[\\$])([A-Za-z_][A-Za-z0-9_.]*)\[([0-9]+)\](?!\[)")


def back_to_elements(text):
    """The inverse renaming: vector names of the table arrays back to element names."""
    def replace(match):
        array = match.group(1)
        if array not in ARRAYS:
            return match.group(0)
        return array + "".join(f"[{i}]" for i in element_indexes(array, int(match.group(2))))
    return FLAT_NAME.sub(replace, text)


def rename_text(text, seen=None):
    def replace(match):
        array, brackets = match.group(1), match.group(2)
        if array not in ARRAYS:
            return match.group(0)
        indexes = [int(i) for i in re.findall(r"[0-9]+", brackets)]
        if len(indexes) != len(ARRAYS[array][0]) + 1:
            return match.group(0)
        if seen is not None:
            seen.setdefault(array, set()).add(tuple(indexes))
        return f"{array}[{flat_index(array, indexes)}]"
    return NAME.sub(replace, text)


def check_flops(text):
    """Every flip-flop named by several indexes must belong to a table array."""
    for line in text.splitlines():
        match = FLOP.match(line)
        if match and match.group(1) not in ARRAYS:
            raise Failure(f"flip-flop {match.group(1)}{match.group(2)} is in no array of the table")


def rename_netlist(text):
    check_flops(text)
    seen = {}
    out = rename_text(text, seen)
    missing = [array for array in ARRAYS if array not in seen]
    if missing:
        raise Failure(f"no flip-flop of {', '.join(missing)} in the netlist")
    return out, seen


def self_test():
    good = "\n".join([
        r"  wire \u_eq.history_x0[0][0] ;",
        r"  sg13g2_dfrbpq_1 \u_eq.history_x0[0][0]$_DFF_PN0_  (.Q(\u_eq.history_x0[0][0] ));",
        r"  sg13g2_dfrbpq_1 \u_eq.folded[0][6][0]$_DFF_PN0_  (.Q(\u_eq.folded[0][6][0] ));",
        r"  sg13g2_dfrbpq_1 \u_eq.folded[1][6][8]$_DFF_PN0_  (.Q(\u_eq.folded[1][6][8] ));",
        r"  assign \q$u_eq.product[1][0][18]  = \u_eq.product[1][0] [18];",
    ] + [rf"  sg13g2_dfrbpq_1 \{a}[0][0]$_DFF_PN0_  (.Q(\{a}[0][0] ));"
         for a in ARRAYS if len(ARRAYS[a][0]) == 1]
      + [rf"  sg13g2_dfrbpq_1 \{a}[0][0][0]$_DFF_PN0_  (.Q(\{a}[0][0][0] ));"
         for a in ARRAYS if len(ARRAYS[a][0]) == 2])
    out, _ = rename_netlist(good)
    # element 0 of history_x0 (six of 8 bits) sits at bits 40..47; folded[0][6] at 63..71, folded[1][6]
    # at 0..8, as a Yosys reading of the RTL lays them out; product[1][0] bit 18 is 132
    expected = [r"\u_eq.history_x0[40] ;", r"\u_eq.history_x0[40]$_DFF_PN0_", r"\u_eq.folded[63]$_DFF_PN0_",
                r"\u_eq.folded[8]$_DFF_PN0_", r"\q$u_eq.product[132]", r"\u_eq.product[1][0] [18]"]
    for text in expected:
        if text not in out:
            print(f"FAIL  self-test: {text} not in the renamed netlist")
            return 1
    if back_to_elements(out) != good:
        print("FAIL  self-test: the inverse renaming does not give the netlist back")
        return 1
    bad_cases = {
        "index outside its array": good + "\n" + r"  sg13g2_dfrbpq_1 \u_eq.product[2][0][0]$_DFF_PN0_  (.Q(x));",
        "flip-flop of no array": good + "\n" + r"  sg13g2_dfrbpq_1 \u_eq.window[1][0]$_DFF_PN0_  (.Q(x));",
        "array with no flip-flop": "\n".join(line for line in good.splitlines() if "tags_pipe" not in line),
    }
    for name, text in bad_cases.items():
        try:
            rename_netlist(text)
        except Failure as failure:
            print(f"pass  self-test: {name} fails ({failure})")
            continue
        print(f"FAIL  self-test: {name} passed")
        return 1
    print("pass  self-test: renamed names as expected")
    return 0


def main(argv):
    if argv[1:] == ["--self-test"]:
        return self_test()
    if len(argv) == 4 and argv[1] == "--elements":
        try:
            out = back_to_elements(open(argv[2]).read())
        except Failure as failure:
            print(f"FAIL  {failure}")
            return 1
        with open(argv[3], "w") as handle:
            handle.write(out)
        return 0
    if len(argv) != 3:
        print(__doc__)
        return 2
    try:
        out, seen = rename_netlist(open(argv[1]).read())
    except Failure as failure:
        print(f"FAIL  {failure}")
        return 1
    with open(argv[2], "w") as handle:
        handle.write(out)
    for array, bits in seen.items():
        dims, width = ARRAYS[array]
        print(f"flat array names: {array} {len(bits)} bits renamed "
              f"({''.join(f'[{d}]' for d in dims)} of {width} bits)")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
