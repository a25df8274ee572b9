#!/usr/bin/env python3
import argparse
import re
import sys

from chains import PORT_CHAINS, read_chains


def fail(message):
    sys.exit(f"mutate.py: {message}")


def statement_span(text, name):
    escaped = re.escape("\\" + name) + r"\s+\("
    plain = r"(?<=\s)" + re.escape(name) + r"\s*\("
    match = re.search(escaped, text) or re.search(plain, text)
    if not match:
        fail(f"instance {name} not in the netlist")
    return match.start(), text.index(";", match.end())


def scan_input(text, name):
    start, end = statement_span(text, name)
    match = re.search(r"\.SI\(\s*(\\\S+\s|[^\s()]+)\s*\)", text[start:end])
    if not match:
        fail(f"instance {name} has no scan input")
    return match.group(1)


def connect_scan_input(text, name, net):
    start, end = statement_span(text, name)
    statement = re.sub(r"\.SI\(\s*(\\\S+\s|[^\s()]+)\s*\)", lambda _: f".SI({net})", text[start:end])
    return text[:start] + statement + text[end:]


def write_chains(path, chains):
    with open(path, "w") as out:
        for index, chain in enumerate(chains):
            out.write(f"chain {index} {len(chain['flops'])}\n")
            out.writelines(f"  {name}\n" for name in chain["flops"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--chains-out", help="chain list to write beside the netlist")
    parser.add_argument("--mutation", choices=["skip", "swap", "open", "clock"], required=True,
                        help="skip: a flop takes its scan input from two flops back; swap: two neighbours "
                             "change places; open: a scan input is left unconnected; clock: a flop of a clk "
                             "chain moves into the apb_pclk chain, and the chain list follows")
    parser.add_argument("--chain", type=int, default=3)
    args = parser.parse_args()

    apb_chain = PORT_CHAINS - 1
    chains = read_chains(args.chains)
    flops = chains[args.chain]["flops"]
    position = len(flops) // 2
    if position < 2 or position + 2 > len(flops):
        fail(f"chain {args.chain} is too short to mutate")
    before, first, second, after = flops[position - 1:position + 3]
    text = open(args.netlist).read()

    if args.mutation == "skip":
        text = connect_scan_input(text, second, scan_input(text, first))
        print(f"mutate.py: chain {args.chain}, {second} takes its scan input from {before}, so {first} drops out")
    elif args.mutation == "open":
        text = connect_scan_input(text, second, "")
        print(f"mutate.py: chain {args.chain}, the scan input of {second} is open")
    elif args.mutation == "clock":
        # The chain list is changed with the netlist, so that the trace agrees with it and
        # only the shift on apb_pclk alone can tell.
        if not args.chains_out:
            fail("the clock mutation changes the chain list, so it needs --chains-out")
        if args.chain == apb_chain:
            fail(f"chain {args.chain} is the apb_pclk chain, pick one on clk")
        apb_flops = chains[apb_chain]["flops"]
        middle = len(apb_flops) // 2
        later = apb_flops[middle]
        from_first = scan_input(text, second)
        text = connect_scan_input(text, second, scan_input(text, first))
        text = connect_scan_input(text, first, scan_input(text, later))
        text = connect_scan_input(text, later, from_first)
        flops.remove(first)
        apb_flops.insert(middle, first)
        print(f"mutate.py: {first} leaves chain {args.chain} for chain {apb_chain}, ahead of {later}")
    else:
        from_before = scan_input(text, first)
        from_first = scan_input(text, second)
        from_second = scan_input(text, after)
        text = connect_scan_input(text, second, from_before)
        text = connect_scan_input(text, first, from_second)
        text = connect_scan_input(text, after, from_first)
        print(f"mutate.py: chain {args.chain}, {first} and {second} change places")

    with open(args.out, "w") as out:
        out.write(text)
    if args.chains_out:
        write_chains(args.chains_out, chains)


if __name__ == "__main__":
    main()
