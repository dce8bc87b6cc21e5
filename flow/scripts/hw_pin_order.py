#!/usr/bin/env python3
# ============================================================================
# hw_pin_order.py               Writes the host-write buffer's pin order
# ============================================================================

import sys


def byte_pins(byte):
    return [f"hw_data[{8 * byte + bit}]" for bit in range(8)] + [f"hw_be[{byte}]"]


def main():
    controls = ["hw_ack_merged", "hw_ack", "hw_ready", "hw_valid",
                "hw_page[0]", "hw_page[1]",
                "hw_line[0]", "hw_line[1]", "hw_line[2]", "hw_line[3]", "hw_line[4]", "hw_line[5]"]
    lines = ["# Host-write pin order of the DDR5 write-data buffer, written by",
             "# flow/scripts/hw_pin_order.py. The list walks the notch from the north",
             "# end of its west edge to the inner corner, then east along its south edge."]
    for byte in range(31, -1, -1):
        lines += byte_pins(byte)
    lines += controls
    for byte in range(32, 64):
        lines += byte_pins(byte)
    sys.stdout.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
