# FIFO entry SEC-DED code

PAYLOAD_BITS = 135
CHECK_BITS = 9
ENTRY_BITS = 144

PAYLOAD_MASK = (1 << PAYLOAD_BITS) - 1


def _payload_columns():
    # take every weight-3 column, then weight-5 columns in numeric order
    weight_three = [value for value in range(1 << CHECK_BITS) if bin(value).count("1") == 3]
    weight_five = [value for value in range(1 << CHECK_BITS) if bin(value).count("1") == 5]
    return (weight_three + weight_five)[:PAYLOAD_BITS]


COLUMNS = _payload_columns() + [1 << bit for bit in range(CHECK_BITS)]
POSITION = {column: position for position, column in enumerate(COLUMNS)}


def check_bits(payload):
    check = 0
    position = 0
    while payload:
        if payload & 1:
            check ^= COLUMNS[position]
        payload >>= 1
        position += 1
    return check


def encode(payload):
    payload &= PAYLOAD_MASK
    return payload | check_bits(payload) << PAYLOAD_BITS


def syndrome(entry):
    return check_bits(entry & PAYLOAD_MASK) ^ (entry >> PAYLOAD_BITS)


def decode(entry):
    """Return (payload, corrected, uncorrectable) for a stored entry."""
    value = syndrome(entry)
    if value == 0:
        return entry & PAYLOAD_MASK, False, False

    # correct a single flip, flag anything else with the stored fields
    if bin(value).count("1") % 2 == 1 and value in POSITION:
        repaired = entry ^ (1 << POSITION[value])
        return repaired & PAYLOAD_MASK, True, False
    return entry & PAYLOAD_MASK, False, True


def flip_mask(position_a, position_b):
    mask = 0
    for position in (position_a, position_b):
        if position < ENTRY_BITS:
            mask ^= 1 << position
    return mask
