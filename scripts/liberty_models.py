#!/usr/bin/env python3
"""Zero-delay Verilog models of a Liberty library's cells, for two-state gate-level simulation."""

import argparse
import re
import sys


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[A-Za-z0-9_.+\-!\[\]]+|[{}();:,]', text)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse(tokens):
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            stack[-1].attributes[token] = tokens[position + 2].strip('"')
            position += 3
            if position < len(tokens) and tokens[position] == ";":
                position += 1
        elif following == "(":
            end = tokens.index(")", position)
            args = [arg.strip('"') for arg in tokens[position + 2:end] if arg != ","]
            position = end + 1
            if position < len(tokens) and tokens[position] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            elif position < len(tokens) and tokens[position] == ";":
                position += 1
        else:
            raise SyntaxError(f"unexpected Liberty token {token!r} before {following!r}")
    if len(stack) != 1:
        raise SyntaxError("unbalanced braces")
    return root


# Liberty Boolean expression to Verilog
def expression(text, names):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
    rest = re.sub(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()\s]", "", text)
    if rest:
        raise SyntaxError(f"cannot read function {text!r}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"~{primary()}"
        if token == "(":
            inner = alternatives()
            if take() != ")":
                raise SyntaxError(f"unbalanced parentheses in {text!r}")
            result = f"({inner})"
        elif token in ("0", "1"):
            result = f"1'b{token}"
        elif re.match(r"[A-Za-z_]", token):
            if token not in names:
                raise SyntaxError(f"function {text!r} names {token}, which is no pin or state")
            result = token
        else:
            raise SyntaxError(f"cannot read function {text!r}")
        while peek() == "'":
            take()
            result = f"~{result}"
        return result

    def product():
        terms = [primary()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return " & ".join(terms) if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def exclusive():
        terms = [product()]
        while peek() == "^":
            take()
            terms.append(product())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def alternatives():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    result = alternatives()
    if position != len(tokens):
        raise SyntaxError(f"cannot read function {text!r}")
    return result


def edge(condition, names):
    """An asynchronous control, as the event and the test that it is active."""
    match = re.fullmatch(r"\s*!\s*([A-Za-z_]\w*)\s*", condition)
    if match:
        return f"negedge {match.group(1)}", f"!{match.group(1)}"
    match = re.fullmatch(r"\s*([A-Za-z_]\w*)\s*", condition)
    if match:
        return f"posedge {match.group(1)}", match.group(1)
    raise SyntaxError(f"asynchronous control {condition!r} is not a single pin")


def model(cell):
    pins = []
    for pin in cell.find("pin"):
        direction = pin.attributes.get("direction")
        if direction not in ("input", "output"):
            return None, f"pin {pin.args[0]} is {direction}"
        if "three_state" in pin.attributes:
            return None, "three-state output"
        pins.append((pin.args[0], direction, pin.attributes.get("function")))
    if cell.find("statetable"):
        return None, "state table"

    name = cell.args[0]
    inputs = [pin for pin, direction, _ in pins if direction == "input"]
    # Fill, decap and antenna cells carry no logic and keep only their pins.
    lines = [f"module {name} ("]
    lines.append(",\n".join(f"    {'input' if d == 'input' else 'output'} wire {p}" for p, d, _ in pins))
    lines.append(");")

    states = {}
    storage = cell.find("ff") + cell.find("latch")
    if len(storage) > 1:
        return None, "more than one storage group"
    names = set(inputs)
    if storage:
        group = storage[0]
        state, inverse = group.args[0], group.args[1]
        states = {state: "", inverse: ""}
        names |= set(states)
        lines.append(f"    reg {state};")
        lines.append(f"    wire {inverse} = ~{state};")
        events, branches = [], []
        for control, value in (("clear", "1'b0"), ("preset", "1'b1")):
            if control in group.attributes:
                event, test = edge(group.attributes[control], names)
                events.append(event)
                branches.append((test, value))
        if "clear" in group.attributes and "preset" in group.attributes and \
                group.attributes.get("clear_preset_var1") != "L":
            return None, "clear and preset together other than clear first"
        if group.kind == "ff":
            clock, _ = edge(group.attributes["clocked_on"], names)
            next_state = expression(group.attributes["next_state"], names)
            lines.append(f"    always @({' or '.join([clock] + events)}) begin")
            body = [f"if ({test}) {state} <= {value};" for test, value in branches]
            body.append(f"{state} <= {next_state};")
        else:
            enable = expression(group.attributes["enable"], names)
            data = expression(group.attributes["data_in"], names)
            lines.append("    always @* begin")
            body = [f"if ({test}) {state} = {value};" for test, value in branches]
            body.append(f"if ({enable}) {state} = {data};")
        for index, statement in enumerate(body):
            prefix = "" if index == 0 else "else "
            lines.append(f"        {prefix}{statement}")
        lines.append("    end")
    for pin, direction, function in pins:
        if direction == "output":
            if function is None:
                return None, f"output {pin} has no function"
            lines.append(f"    assign {pin} = {expression(function, names)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n", None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty")
    parser.add_argument("--output", required=True)
    parser.add_argument("--skip", nargs="*", default=[], help="cells with a model of their own")
    parser.add_argument("--require", nargs="*", default=[], help="cells that must get a model")
    arguments = parser.parse_args()

    with open(arguments.liberty) as source:
        library = parse(tokenize(source.read()))
    libraries = library.find("library")
    if len(libraries) != 1:
        sys.exit(f"{arguments.liberty}: expected one library group")

    modelled, left_out = {}, {}
    for cell in libraries[0].find("cell"):
        name = cell.args[0]
        if name in arguments.skip:
            continue
        text, reason = model(cell)
        if text is None:
            left_out[name] = reason
        else:
            modelled[name] = text

    missing = [name for name in arguments.require if name not in modelled and name not in arguments.skip]
    for name in missing:
        print(f"no model for {name}: {left_out.get(name, 'not in the library')}", file=sys.stderr)
    if missing:
        sys.exit(1)

    with open(arguments.output, "w") as output:
        output.write(f"// Generated by scripts/liberty_models.py from {arguments.liberty.split('/')[-1]}; do not edit\n")
        output.write("`timescale 1ns/1ps\n\n")
        for name in sorted(modelled):
            output.write(modelled[name] + "\n")
    print(f"{len(modelled)} cell models, {len(left_out)} cells left out: {' '.join(sorted(left_out))}")


if __name__ == "__main__":
    main()
