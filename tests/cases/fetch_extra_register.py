#!/usr/bin/env python3
import re
import sys

# Deliberate test fault: one read data bit of bank 5 (group 1, bank 1) passes an extra flop on its way to the
# group read register.
BANK_SRAM = "u_group1.u_bank1.u_ram"
READ_BIT = 17
READ_WIDTH = 128


def main():
    if len(sys.argv) != 3:
        print("usage: fetch_extra_register.py NETLIST FAULTY_NETLIST", file=sys.stderr)
        sys.exit(1)
    source, target = sys.argv[1:]

    with open(source) as netlist_file:
        text = netlist_file.read()

    start = re.search(re.escape("\\" + BANK_SRAM) + r"\s", text)
    read_pins = re.compile(r"\.rd_out\(\{([^}]*)\}\)").search(text, start.end()) if start else None
    if read_pins is None:
        print(f"no read data bus of {BANK_SRAM} in {source}", file=sys.stderr)
        sys.exit(1)
    nets = [net.strip() for net in read_pins.group(1).split(",")]
    if len(nets) != READ_WIDTH:
        print(f"{BANK_SRAM} has {len(nets)} read data bits", file=sys.stderr)
        sys.exit(1)

    # The bus lists the most significant bit first.
    position = READ_WIDTH - 1 - READ_BIT
    original = nets[position]
    nets[position] = "fetch_extra_data"
    bus = ".rd_out({" + ",\n    ".join(nets) + "})"
    register = (" wire fetch_extra_data;\n"
                f" DFFHQNx1_ASAP7_75t_R fetch_extra_register (.CLK(clk),\n"
                f"    .D(fetch_extra_data),\n"
                f"    .QN({original}));\n")
    text = text[:read_pins.start()] + bus + text[read_pins.end():]
    end = text.rindex("endmodule")

    with open(target, "w") as faulty:
        faulty.write(text[:end] + register + text[end:])
    print(f"{BANK_SRAM}/rd_out[{READ_BIT}] passes fetch_extra_register before {original}")


if __name__ == "__main__":
    main()
