"""Address range check, region index and mode-table layout."""

ADDR_BITS = 32
RANK_SHIFT = 29
REGION_LOW_BITS = 9
REGION_BITS = 12
SHIFT_RESET = 20
SHIFT_MIN = 1
SHIFT_MAX = 20

MODE_STRONG = 0b00
MODE_REDUCED = 0b01


def rank(addr):
    return (addr >> RANK_SHIFT) & 0x7


def subchannel(addr):
    return addr & 1


def in_range(addr, shift=SHIFT_RESET):
    """False when any of addr[28 : shift+9] is set."""
    if not SHIFT_MIN <= shift <= SHIFT_MAX:
        raise ValueError("region_shift outside 1..20")
    low = shift + REGION_LOW_BITS
    if low > RANK_SHIFT - 1:
        return True
    width = RANK_SHIFT - low
    return (addr >> low) & ((1 << width) - 1) == 0


def region_index(addr, shift=SHIFT_RESET):
    """{rank, addr[shift+8 : shift]}, 12 bits."""
    return (rank(addr) << REGION_LOW_BITS) | ((addr >> shift) & ((1 << REGION_LOW_BITS) - 1))


def line_index(addr, shift=SHIFT_RESET):
    """Position of the line in its region, which the conversion pointer walks."""
    return addr & ((1 << shift) - 1)


def line_address(region, index, shift=SHIFT_RESET):
    """Inverse of region_index and line_index for an in-range address."""
    region_rank = region >> REGION_LOW_BITS
    low = region & ((1 << REGION_LOW_BITS) - 1)
    return (region_rank << RANK_SHIFT) | (low << shift) | (index & ((1 << shift) - 1))


def table_word(region):
    return region >> 4


def table_field(region):
    """Bit position of the region's 2-bit mode in its table word."""
    return 2 * (region & 0xF)


def mode_is_reduced(code):
    """Mode codes 10 and 11 are never written and read as strong."""
    return code == MODE_REDUCED
