"""Transform and cut of one piece, after the record formats page, steps 1 to 5."""

F_SHOT_FORMAT = 2
F_TILE = 10


def wrap(value, bits):
    return value & ((1 << bits) - 1)


def transform(piece, sf, pitch, margin):
    """Return (word or None, right piece or None, top piece or None).

    A word is (x, y, w, h, tile_ok) with the exact values; pieces are
    (x, y, w, h) in the destination frame.
    """
    x, y, w, h = piece
    c = sf["coef"]
    # Local gains at the origin: the terms rounded to 22 fraction bits, halves up
    gx = c["gxx"] + ((c.get("txy", 0) * y + (1 << 5)) >> 6)
    gy = c["gyy"] + ((c.get("tyx", 0) * x + (1 << 5)) >> 6)
    px = gx * x + c["gxy"] * y + (c["ox"] << 14)
    py = c["gyx"] * x + gy * y + (c["oy"] << 14)

    right = None
    top = None
    stay_w = w
    kept = True
    if sf["hard_right"]:
        nx = ((pitch << 22) - (c["ox"] << 14) - c["gxy"] * y) >> 18
        xc = (nx * c["rgxx"] + (1 << 25)) >> 26
        if xc <= x:
            right = (x - pitch, y, w, h)
            kept = False
        elif xc < x + w:
            right = (xc - pitch, y, x + w - xc, h)
            stay_w = xc - x
    if not kept:
        return None, right, None

    stay_h = h
    if sf["hard_top"]:
        ny = ((pitch << 22) - (c["oy"] << 14) - c["gyx"] * x) >> 18
        yc = (ny * c["rgyy"] + (1 << 25)) >> 26
        if yc <= y:
            return None, right, (x, y - pitch, stay_w, h)
        if yc < y + h:
            top = (x, yc - pitch, stay_w, y + h - yc)
            stay_h = yc - y

    def rnd(v):
        return (v + (1 << 21)) >> 22

    x0 = rnd(px)
    x1 = rnd(px + gx * stay_w)
    y0 = rnd(py)
    y1 = rnd(py + gy * stay_h)
    word_x = c["fx"] + x0
    word_y = c["fy"] + y0
    word_w = x1 - x0
    word_h = y1 - y0
    tile_ok = (x0 >= -margin and y0 >= -margin
               and x1 <= pitch + margin and y1 <= pitch + margin
               and 0 <= word_w < 8192 and 0 <= word_h < 8192
               and -(1 << 17) <= word_x < (1 << 17)
               and -(1 << 17) <= word_y < (1 << 17))
    return (word_x, word_y, word_w, word_h, tile_ok), right, top


def shot_ok(shot, pitch, margin):
    rtype, shape, x, y, w, h = shot
    limit = pitch - 2 * margin
    return (rtype == 1 and shape == 0 and 0 <= x < pitch and 0 <= y < pitch
            and 1 <= w < limit and 1 <= h < limit)


def dac_word(kind, x, y, w, h):
    return (kind << 62) | (wrap(x, 18) << 44) | (wrap(y, 18) << 26) | (wrap(w, 13) << 13) | wrap(h, 13)


def expected(subfields, pitch, margin):
    """Streams the lane must produce: words, right pieces, top pieces, fault counts."""
    words, rights, tops = [], [], []
    own_forwards = []
    faults = {F_SHOT_FORMAT: 0, F_TILE: 0}
    for sf in subfields:
        p_ctx = sf["poison"]
        header = dac_word(2, sf["coef"]["fx"], sf["coef"]["fy"], 0, 0)
        header |= (sf["column"] << 22) | ((sf["stripe"] & 63) << 16) | sf["row"]
        words.append((0, p_ctx, header))
        right_dest = (sf["row"], sf["stripe"] + 1 if sf["last_column"] else sf["stripe"])
        top_dest = (sf["row"] + 1, sf["stripe"])
        right_queue = 2 if sf["last_column"] else 0

        def run(piece, poison):
            word, right, top = transform(piece, sf, pitch, margin)
            if word is not None:
                wx, wy, ww, wh, ok = word
                if not ok:
                    faults[F_TILE] += 1
                words.append((0, int(poison or not ok), dac_word(1, wx, wy, ww, wh)))
            if right is not None:
                rights.append((wrap(right[0], 14), wrap(right[1], 14), wrap(right[2], 12),
                               wrap(right[3], 12), right_dest[0], wrap(right_dest[1], 16),
                               int(poison), right_queue, sf["column"]))
            if top is not None:
                tops.append((wrap(top[0], 14), wrap(top[1], 14), wrap(top[2], 12),
                             wrap(top[3], 12), wrap(top_dest[0], 16), top_dest[1],
                             int(poison), 1, sf["column"]))

        for x, y, w, h, poison in sf["seg1"]:
            run((x, y, w, h), poison or p_ctx)
        for shot in sf["shots"]:
            if shot_ok(shot, pitch, margin):
                run(shot[2:], p_ctx)
            else:
                faults[F_SHOT_FORMAT] += 1
        own_forwards.append((len(rights), len(tops)))
        for x, y, w, h, poison in sf["seg3"]:
            run((x, y, w, h), poison or p_ctx)
        words.append((1, p_ctx, 0))
    return words, rights, tops, faults, own_forwards
