# psel_a1's change on psel_a0's spare cells: FRAME_ERRORS saturates at 0xFFFF and REVISION reads
# 0x00A1. Read by scripts/spare_eco.py.
#
# The increment of FRAME_ERRORS becomes frame_error & ~full, where full is the all-ones detect of the
# value after the ring write (base), as the race rule needs: four NAND4 over base, a NOR4 over
# those, and a NOR2 of the inverted frame error and full. Every pin of the counter's cone that
# reads frame_error takes the new increment instead.

REGISTERS = r"u_regs/frame_errors\[\d+\]"
DATA_PIN = "D"
NET_PREFIX = "eco_a1_"
ADDR_FRAME_ERRORS = 0x03

# The ring write to FRAME_ERRORS in a random half of the states
DIRECTED = {"u_regs/access_addr": (8, ADDR_FRAME_ERRORS), "u_regs/access_write": (1, 1)}


def signals(register, mask):
    execute = register("u_regs/req_seen") ^ register("u_regs/ack_toggle")
    address = mask
    for bit in range(8):
        value = register(f"u_regs/access_addr[{bit}]")
        address &= value if ADDR_FRAME_ERRORS >> bit & 1 else ~value & mask
    write = execute & register("u_regs/access_write") & address
    found = {
        "frame_error": register("u_ingress/frame_error_q"),
        "reset": ~register("u_rst_sync/stage2_q") & mask,
    }
    for bit in range(16):
        data = register(f"u_regs/access_wdata[{bit}]")
        count = register(f"u_regs/frame_errors[{bit}]")
        found[f"base[{bit}]"] = (write & data) | (~write & mask & count)
    return found


def inputs():
    return [f"base[{bit}]" for bit in range(16)] + ["~frame_error"]


GATES = [
    {"name": f"full_n{group}", "function": "NAND4", "inputs": [f"base[{4 * group + bit}]" for bit in range(4)]}
    for group in range(4)
] + [
    {"name": "full", "function": "NOR4", "inputs": [f"full_n{group}" for group in range(4)]},
    {"name": "increment", "function": "NOR2", "inputs": ["~frame_error", "full"]},
]

REWIRE = ("frame_error", "increment")

TIE_MOVES = [("u_regs/u_revision/bit_0", 1)]


def next_state(found, mask, saturate):
    """The counter's next state bit by bit: base plus the frame error, wrapping or saturating, and
    cleared in reset."""
    carry = found["frame_error"]
    bits = []
    for bit in range(16):
        base = found[f"base[{bit}]"]
        bits.append(base ^ carry)
        carry &= base
    if saturate:
        bits = [value | carry for value in bits]
    return [value & ~found["reset"] & mask for value in bits]
