"""Copy of a netlist with one scan connection cut"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", type=Path)
    parser.add_argument("target", type=Path)
    parser.add_argument("--module", default="corner_strip")
    parser.add_argument("--chains", type=int, default=4)
    parser.add_argument("--chain", type=int, default=2)
    args = parser.parse_args()

    # Pick the middle cell of the chain
    module = netlist.read_netlist(args.source)[args.module]
    chain = netlist.trace_chains(module, args.chains)[args.chain]
    if chain.error or not chain.cells:
        print(f"break-chain: chain {args.chain} of {args.source} does not trace: {chain.error}")
        sys.exit(1)
    victim = chain.cells[len(chain.cells) // 2]

    # Tie its scan data input low
    text = args.source.read_text()
    name = re.escape(victim if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", victim) else "\\" + victim + " ")
    head = re.search(rf"\s{name}\s*\(", text)
    if head is None:
        print(f"break-chain: no cell {victim} in {args.source}")
        sys.exit(1)
    end = text.index(";", head.end())
    statement, count = re.subn(r"\.SCD\([^)]*\)", ".SCD(1'b0)", text[head.end():end])
    if count != 1:
        print(f"break-chain: {victim} has {count} SCD pins")
        sys.exit(1)
    args.target.parent.mkdir(parents=True, exist_ok=True)
    args.target.write_text(text[:head.end()] + statement + text[end:])
    print(f"break-chain: chain {args.chain} cut at {victim}, cell {len(chain.cells) // 2 + 1} of {len(chain.cells)}, "
          f"in {args.target}")


if __name__ == "__main__":
    main()
