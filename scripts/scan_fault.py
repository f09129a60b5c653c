# =============================================================================
# scan_fault.py -- netlist copy with one scan fault
# =============================================================================

import argparse
import re
import sys


def chain_order(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            chain, _, name = line.split(maxsplit=2)
            chains.setdefault(int(chain), []).append(name.strip())
    return chains


def statement_span(text, name):
    plain = re.escape(name)
    pattern = re.compile(rf"^\s*\w+\s+(?:\\{plain}\s|{plain}\s*\()", re.M)
    match = pattern.search(text)
    if match is None:
        raise SystemExit(f"scan fault: instance {name} not found")
    end = text.index(";", match.end())
    return match.start(), end


def pin_span(text, start, end, pin):
    match = re.compile(rf"\.{pin}\(\s*([^()]*?)\s*\)").search(text, start, end)
    if match is None:
        raise SystemExit(f"scan fault: pin {pin} not found at offset {start}")
    return match.start(1), match.end(1)


def main():
    parser = argparse.ArgumentParser(description="Write a netlist copy with one scan fault.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--order", required=True, help="chain order written by scan_chains.py")
    parser.add_argument("--fault", required=True, choices=["swap_si", "se_low"])
    parser.add_argument("--chain", type=int, default=0)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()
    members = chain_order(arguments.order)[arguments.chain]

    # The SI nets of the flops at a third and two thirds of the chain trade
    # places, which shortens the chain and leaves a loop of flops off it.
    if arguments.fault == "swap_si":
        first = members[len(members) // 3]
        second = members[2 * len(members) // 3]
        first_start, first_end = statement_span(text, first)
        second_start, second_end = statement_span(text, second)
        spans = sorted([pin_span(text, first_start, first_end, "SI"), pin_span(text, second_start, second_end, "SI")])
        early, late = spans
        text = (text[:early[0]] + text[late[0]:late[1]] + text[early[1]:late[0]]
                + text[early[0]:early[1]] + text[late[1]:])
        print(f"scan fault: chain {arguments.chain}, SI of {first} and {second} swapped")

    # One flop in the middle of the chain has its scan enable tied low, so it
    # captures its functional input during shift.
    if arguments.fault == "se_low":
        victim = members[len(members) // 2]
        start, end = statement_span(text, victim)
        low, high = pin_span(text, start, end, "SE")
        text = text[:low] + "1'b0" + text[high:]
        print(f"scan fault: chain {arguments.chain}, SE of {victim} tied low")

    with open(arguments.output, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
