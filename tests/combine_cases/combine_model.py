# ============================================================================
# combine_model.py : fine combine of the specification, section 6.1
# ============================================================================


def recip(index):
    divisor = 32768 + 128 * index
    return (255 * 2**24 + divisor - 1) // divisor


def normalizer(cell, update):
    f1, o1 = cell
    f2, o2 = update
    if f2 + o2 > 255:
        o2 = 255 - f2
    return 65025 - (f1 * o2 + o1 * f2)


def combine(cell, update):
    f1, o1 = cell
    f2, o2 = update
    if f2 + o2 > 255:
        o2 = 255 - f2
    u1 = 255 - f1 - o1
    u2 = 255 - f2 - o2
    norm = 65025 - (f1 * o2 + o1 * f2)
    if norm == 0:
        return cell
    free_num = f1 * (f2 + u2) + u1 * f2
    occ_num = o1 * (o2 + u2) + u1 * o2
    shift = 16 - norm.bit_length()
    index = ((norm << shift) >> 7) & 255
    free = min(255, ((free_num << shift) * recip(index)) >> 24)
    occ = min(255, ((occ_num << shift) * recip(index)) >> 24)
    if free + occ > 251:
        if free >= occ:
            free = 251 - occ
        else:
            occ = 251 - free
    return free, occ
