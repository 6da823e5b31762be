#!/usr/bin/env python3
# Chain table of the test protocol from a chain view (build/views/towanda_lmc_chains.txt).
import re
import sys



def main(path, run):
    chains = []
    current = None
    last_flop = 0
    for line in open(path):
        head = re.match(r"chain (\d+) \S+ to \S+: length (\d+), lockup latches (\d+), "
                        r"link inverters (\d+), scan_out (\w+)", line)
        if head:
            current = {"chain": int(head.group(1)), "length": int(head.group(2)),
                       "latches": int(head.group(3)), "inverters": int(head.group(4)),
                       "polarity": head.group(5), "latch_text": []}
            chains.append(current)
            last_flop = 0
            continue
        flop = re.match(r"\s+(\d+) flop\s", line)
        if flop:
            last_flop = int(flop.group(1))
            continue
        latch = re.match(r"\s+latch\s+(\S+)\s+\S+\s+\S+ on (\S+)", line)
        if latch and current is not None:
            current["latch_text"].append(
                f"``{latch.group(1)}`` on ``{latch.group(2)}``, after flop {last_flop:,}")
    if len(chains) != 16:
        sys.exit(f"FAIL {path}: {len(chains)} chains, expected 16")
    for chain in chains:
        if len(chain["latch_text"]) != chain["latches"]:
            sys.exit(f"FAIL chain {chain['chain']}: {chain['latches']} latches in its heading, "
                     f"{len(chain['latch_text'])} in its links")

    print(f".. list-table:: Chains of the final database, run ``{run}``")
    print("   :header-rows: 1")
    print()
    print("   * - chain")
    print("     - flops")
    print("     - lockup latches")
    print("     - link inverters")
    print("     - ``scan_out`` against ``scan_in``")
    for chain in chains:
        latches = str(chain["latches"])
        if chain["latch_text"]:
            latches += " (" + "; ".join(chain["latch_text"]) + ")"
        print(f"   * - {chain['chain']}")
        print(f"     - {chain['length']:,}")
        print(f"     - {latches}")
        print(f"     - {chain['inverters']}")
        print(f"     - {chain['polarity']}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: chain_table.py CHAIN_VIEW RUN_NAME")
    main(sys.argv[1], sys.argv[2])
