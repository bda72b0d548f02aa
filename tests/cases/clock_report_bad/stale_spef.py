#!/usr/bin/env python3
# SPEFs that don't belong to the database, made from the block's own SPEF
#
# missing_net.spef  leaves out the parasitics of one routed clock net, as an
#                   extraction made before that net was routed would.
# foreign_net.spef  gives that net's parasitics to a net the database lacks,
#                   as an extraction of another database would.
# Both must make the clock report and the clock-slew check fail.

import os
import re
import sys

NET = "sram_clk_u_ifft_u_ifft_buf0"
FOREIGN = "sram_clk_u_ifft_u_ifft_buf9"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: stale_spef.py BLOCK.spef OUT_DIR")
    source, out_dir = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()
    mapped = re.search(rf"^\*(\d+) {re.escape(NET)}$", text, re.M)
    if not mapped:
        sys.exit(f"stale_spef: FAIL, {NET} is not in the name map of {source}")
    key = mapped.group(1)
    section = re.search(rf"^\*D_NET \*{key} .*?^\*END\n\n?", text, re.M | re.S)
    if not section:
        sys.exit(f"stale_spef: FAIL, no *D_NET of {NET} in {source}")
    if re.search(rf"^\*\d+ {re.escape(FOREIGN)}$", text, re.M):
        sys.exit(f"stale_spef: FAIL, {FOREIGN} is already in {source}")
    os.makedirs(out_dir, exist_ok=True)
    with open(os.path.join(out_dir, "missing_net.spef"), "w") as handle:
        handle.write(text[:section.start()] + text[section.end():])
    with open(os.path.join(out_dir, "foreign_net.spef"), "w") as handle:
        handle.write(text[:mapped.start()] + f"*{key} {FOREIGN}" + text[mapped.end():])
    print(f"stale_spef: wrote missing_net.spef and foreign_net.spef from {source} ({NET})")


if __name__ == "__main__":
    main()
