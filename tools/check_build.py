#!/usr/bin/env python3
# usage: tools/check_build.py NETLIST.json BUILD_HEX
# The BUILD register of a synthesized netlist must read the value that the flow computed.
# nextpnr drops constant nets from the netlists it writes, so the check reads the Yosys JSON
# that the pack step packs, where the kept net u_core.build_id holds the value as constant
# bits, least significant first.
import json
import sys
from pathlib import Path

NET = "u_core.build_id"


def fail(message):
    print(f"check_build: FAIL {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail("usage: tools/check_build.py NETLIST.json BUILD_HEX")
    path, expected_text = Path(sys.argv[1]), sys.argv[2]
    try:
        expected = int(expected_text, 16)
    except ValueError:
        fail(f"'{expected_text}' is not a hexadecimal value")
    if len(expected_text) != 8:
        fail(f"'{expected_text}' is not 32 bits")
    if not path.is_file():
        fail(f"{path} is missing")

    netlist = json.loads(path.read_text())
    tops = [module for module in netlist.get("modules", {}).values()
            if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top modules")
    net = tops[0].get("netnames", {}).get(NET)
    if net is None:
        fail(f"{path} has no net {NET}")
    bits = net["bits"]
    if len(bits) != 32 or any(bit not in ("0", "1") for bit in bits):
        fail(f"{NET} is not a 32-bit constant: {bits}")
    found = sum(1 << index for index, bit in enumerate(bits) if bit == "1")
    if found != expected:
        fail(f"{NET} is {found:08x}, the flow computed {expected:08x}")
    print(f"check_build: PASS {NET} is {found:08x}")


if __name__ == "__main__":
    main()
