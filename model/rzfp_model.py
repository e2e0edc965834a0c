"""Bit-exact model of one precoder update, in the operation order of the specification."""

import fp32
from fp32 import fma, mul, add, neg, recip, quarter, sqrt, fmax, le, ge, gt, is_nan, is_finite, is_positive_normal

TILES = 8
MAX_PASSES = 4

# Beams are scaled to 63/64 of the feed limit, so that the minor shares
# left unscaled and the rounding still leave the feed under its limit.
SCALE_TARGET = 0x3F7C0000
POSITIVE_INF = fp32.INF


def tile_feeds(tile, feeds):
    return list(range(tile, feeds, TILES))


def gram_partial(h_re, h_im, row_i, row_j, feeds):
    pr = 0
    pi = 0
    for n in feeds:
        ir = h_re[row_i][n]
        ii = h_im[row_i][n]
        jr = h_re[row_j][n]
        ji = h_im[row_j][n]
        pr = fma(ir, jr, pr)
        pr = fma(ii, ji, pr)
        pi = fma(ii, jr, pi)
        pi = fma(ir ^ 0x80000000, ji, pi)
    return pr, pi


def normalize(x_re, x_im, K, N, p_beam, p_feed, flags, evaluations=None):
    """Beam power and feed normalization of a solved X.

    Returns s2, passes, the beam powers b, s2 after every step and f(n) of every evaluation.
    Each evaluation's outcome (any feed over, capped, which beams load) is appended to
    evaluations when a list is given.
    """
    if evaluations is None:
        evaluations = []
    owned = [tile_feeds(t, N) for t in range(TILES)]

    # beam power
    beam_power = [0] * K
    s2 = [0] * K
    for k in range(K):
        tile_sums = []
        for t in range(TILES):
            b = 0
            for n in owned[t]:
                b = fma(x_re[k][n], x_re[k][n], b)
                b = fma(x_im[k][n], x_im[k][n], b)
            tile_sums.append(b)
        total = tile_sums[0]
        for t in range(1, TILES):
            total = add(total, tile_sums[t])
        beam_power[k] = total
        if is_positive_normal(total):
            s2[k] = mul(p_beam, recip(total))
        else:
            s2[k] = 0
            flags["idle_beam"] = True

    # feed normalization
    magnitude = [[fma(x_im[k][n], x_im[k][n], mul(x_re[k][n], x_re[k][n])) for n in range(N)] for k in range(K)]
    passes = 0
    history = [s2[:]]
    feed_history = []
    while True:
        share = [[mul(s2[k], magnitude[k][n]) for n in range(N)] for k in range(K)]
        over = [False] * N
        feed_value = [0] * N
        largest_share = [0] * N
        for n in range(N):
            f = 0
            largest = 0
            for k in range(K):
                f = add(f, share[k][n])
                largest = fmax(largest, share[k][n])
            over[n] = not le(f, p_feed)
            feed_value[n] = POSITIVE_INF if is_nan(f) else f
            largest_share[n] = largest
        feed_history.append(feed_value[:])
        if not any(over):
            evaluations.append({"over": False, "capped": False, "loads": [False] * K})
            break
        if passes == MAX_PASSES:
            evaluations.append({"over": True, "capped": True, "loads": [False] * K})
            worst = 0
            for n in range(N):
                worst = fmax(worst, feed_value[n])
            scale = mul(p_feed, recip(worst))
            s2 = [mul(s2[k], scale) for k in range(K)]
            flags["capped"] = True
            history.append(s2[:])
            break
        target = mul(p_feed, SCALE_TARGET)
        limits = [quarter(largest_share[n]) for n in range(N)]
        loads = [False] * K
        for k in range(K):
            worst = 0
            for n in range(N):
                if over[n] and ge(share[k][n], limits[n]):
                    worst = fmax(worst, feed_value[n])
            if gt(worst, 0):
                loads[k] = True
                s2[k] = mul(s2[k], mul(target, recip(worst)))
        evaluations.append({"over": True, "capped": False, "loads": loads})
        passes += 1
        history.append(s2[:])

    return s2, passes, beam_power, history, feed_history


def run_update(H_words, K, N, alpha, p_beam, p_feed):
    """H_words[k][n] is (re, im) as FP32 bit patterns, alpha, p_beam and p_feed are bit patterns.

    Returns a dict with W[n][k] as (re, im), s2, s, passes, flags and intermediates.
    """
    h_re = [[H_words[k][n][0] & 0xFFFFFFFF for n in range(N)] for k in range(K)]
    h_im = [[H_words[k][n][1] & 0xFFFFFFFF for n in range(N)] for k in range(K)]
    flags = {"pivot_error": False, "idle_beam": False, "input_not_finite": False, "capped": False}

    # input check
    for k in range(K):
        for n in range(N):
            if not is_finite(h_re[k][n]) or not is_finite(h_im[k][n]):
                flags["input_not_finite"] = True

    # Gram partials and ring reduction
    owned = [tile_feeds(t, N) for t in range(TILES)]
    a_re = [[0] * K for _ in range(K)]
    a_im = [[0] * K for _ in range(K)]
    for i in range(K):
        for j in range(i + 1):
            partials = [gram_partial(h_re, h_im, i, j, owned[t]) for t in range(TILES)]
            owner = j % TILES
            sum_re, sum_im = partials[(owner + 1) % TILES]
            for step in range(2, TILES + 1):
                part_re, part_im = partials[(owner + step) % TILES]
                sum_re = fma(sum_re, fp32.ONE, part_re)
                sum_im = fma(sum_im, fp32.ONE, part_im)
            if i == j:
                sum_re = fma(sum_re, fp32.ONE, alpha)
            a_re[i][j] = sum_re
            a_im[i][j] = sum_im
    gram = ([row[:] for row in a_re], [row[:] for row in a_im])

    # factorization with forward substitution
    y_re = [row[:] for row in h_re]
    y_im = [row[:] for row in h_im]
    l_re = [[0] * K for _ in range(K)]
    l_im = [[0] * K for _ in range(K)]
    inv = [0] * K
    pivots = [0] * K
    for k in range(K):
        d = a_re[k][k]
        if not is_positive_normal(d):
            flags["pivot_error"] = True
            d = alpha
        pivots[k] = d
        inv_k = recip(d)
        inv[k] = inv_k
        yk_re = y_re[k]
        yk_im = y_im[k]
        for i in range(k + 1, K):
            lr = fma(a_re[i][k], inv_k, 0x80000000)
            li = fma(a_im[i][k], inv_k, 0x80000000)
            l_re[i][k] = lr
            l_im[i][k] = li
            neg_lr = lr ^ 0x80000000
            neg_li = li ^ 0x80000000

            # Gram update of row i
            ai_re = a_re[i]
            ai_im = a_im[i]
            for j in range(k + 1, i + 1):
                ur = a_re[j][k]
                ui = a_im[j][k]
                value_re = fma(neg_lr, ur, ai_re[j])
                ai_re[j] = fma(neg_li, ui, value_re)
                value_im = fma(neg_li, ur, ai_im[j])
                ai_im[j] = fma(lr, ui, value_im)

            # forward substitution of row i
            yi_re = y_re[i]
            yi_im = y_im[i]
            for n in range(N):
                hr = yk_re[n]
                hi = yk_im[n]
                yi_re[n] = fma(li, hi, fma(neg_lr, hr, yi_re[n]))
                yi_im[n] = fma(neg_li, hr, fma(neg_lr, hi, yi_im[n]))
    forward = ([row[:] for row in y_re], [row[:] for row in y_im])

    # back substitution
    x_re = [[0] * N for _ in range(K)]
    x_im = [[0] * N for _ in range(K)]
    for k in range(K - 1, -1, -1):
        inv_k = inv[k]
        xk_re = x_re[k]
        xk_im = x_im[k]
        for n in range(N):
            value_re = fma(y_re[k][n], inv_k, 0x80000000)
            value_im = fma(y_im[k][n], inv_k, 0x80000000)
            for i in range(k + 1, K):
                lr = l_re[i][k]
                li = l_im[i][k]
                xr = x_re[i][n]
                xi = x_im[i][n]
                value_re = fma(li ^ 0x80000000, xi, fma(lr ^ 0x80000000, xr, value_re))
                value_im = fma(li, xr, fma(lr ^ 0x80000000, xi, value_im))
            xk_re[n] = value_re
            xk_im[n] = value_im

    evaluations = []
    s2, passes, beam_power, history, feed_history = normalize(x_re, x_im, K, N, p_beam, p_feed, flags, evaluations)

    # output
    s = [sqrt(value) for value in s2]
    W = [[(mul(x_re[k][n], s[k]), neg(mul(x_im[k][n], s[k]))) for k in range(K)] for n in range(N)]

    return {
        "W": W,
        "s2": s2,
        "s": s,
        "passes": passes,
        "flags": flags,
        "intermediates": {
            "A": gram,
            "A_after": (a_re, a_im),
            "L": (l_re, l_im),
            "pivot": pivots,
            "inv": inv,
            "Y": forward,
            "X": (x_re, x_im),
            "beam_power": beam_power,
            "s2_history": history,
            "feed_history": feed_history,
            "evaluations": evaluations,
        },
    }


# Conversions and the double-precision reference

def words_from_array(H):
    """K x N complex array to (re, im) bit patterns, rounded to FP32."""
    import numpy
    H = numpy.asarray(H, dtype=numpy.complex64)
    real = H.real.copy().view(numpy.uint32)
    imag = H.imag.copy().view(numpy.uint32)
    return [[(int(real[k, n]), int(imag[k, n])) for n in range(H.shape[1])] for k in range(H.shape[0])]


def array_from_words(words):
    """Nested lists of (re, im) bit patterns to a complex128 array, denormals read as zero."""
    import numpy

    def read(word):
        return 0.0 if fp32.is_zero(word) else fp32.value(word)

    return numpy.array([[complex(read(re), read(im)) for re, im in row] for row in words], dtype=numpy.complex128)


def reference_update(H, alpha, p_beam, p_feed):
    """The same update in double precision with a library solve, for accuracy checks.

    H is a K x N complex array, the parameters are floats. Returns W (N x K), s2 and passes.
    """
    import numpy
    H = numpy.asarray(H, dtype=numpy.complex128)
    K = H.shape[0]
    A = H @ H.conj().T + alpha * numpy.eye(K)
    X = numpy.linalg.solve(A, H)
    magnitude = numpy.abs(X) ** 2
    beam_power = magnitude.sum(axis=1)
    s2 = numpy.where(beam_power > 0, p_beam / numpy.where(beam_power > 0, beam_power, 1.0), 0.0)
    passes = 0
    capped = False
    while True:
        share = s2[:, None] * magnitude
        feed = share.sum(axis=0)
        over = ~(feed <= p_feed)
        if not over.any():
            break
        if passes == MAX_PASSES:
            s2 = s2 * (p_feed / feed.max())
            capped = True
            break
        loads = over[None, :] & (share >= share.max(axis=0)[None, :] / 4)
        worst = numpy.where(loads, feed[None, :], 0.0).max(axis=1)
        s2 = numpy.where(worst > 0, s2 * (p_feed * 63.0 / 64.0) / numpy.where(worst > 0, worst, 1.0), s2)
        passes += 1
    W = (X * numpy.sqrt(s2)[:, None]).conj().T
    return {"W": W, "s2": s2, "passes": passes, "capped": capped}


# Cycle counts of the update phases

# With two lanes a lane step takes one cycle a slot, and a step that uses the
# result of the step before starts no sooner than RECUR slots after it.
RECUR = 6


def ceil_div(a, b):
    return -(-a // b)


def gram_cycles(K, N):
    """GRAM from its issue to the next issue: groups of up to eight rows of a
    column, every feed padded to max(ceil(N/8), 2), then alpha on the owners'
    own diagonals."""
    feeds = max(ceil_div(N, 8), 2)
    column_slots = 0
    for j in range(K):
        rows = K - j
        column_slots += 1 + sum(2 * max(min(8, rows - first), RECUR) for first in range(0, rows, 8))
    return 90 + 10 * ceil_div(K, 8) + feeds * column_slots


def _column_schedule(K, N, back):
    """Edges from the issue of FACT or BACK to the last lane issue and the
    last job end over all tiles, by the tiles' word pacing and job queues."""
    feeds_max = ceil_div(N, 8)
    feeds = [len(tile_feeds(t, N)) for t in range(TILES)]
    arrivals = {}
    queues = [[] for _ in range(TILES)]
    running = [None] * TILES
    columns_done = [0] * TILES
    last_arrivals = [0] * TILES
    pivot_back = {0: 21}
    last_issue = 0
    last_end = 0
    sending = None
    column = K - 1 if back else 0
    lead_edge = 5 if back else None
    edge = 0

    def inject(at, owner, job):
        # A lead in FACT leaves from a register, the rest after a G-bank read
        start = at if job["lead"] and not back else at + 2
        for hop in range(TILES):
            arrive = start + 1 if hop == 0 else start + 2 * hop
            arrivals.setdefault(arrive, []).append(((owner + hop) % TILES, job))

    while True:
        edge += 1

        # ring arrivals; a FACT word takes an issue slot for its scaling
        stalled = [False] * TILES
        for tile, job in arrivals.pop(edge, []):
            wait = 1 if job["lead"] or back else 5
            queues[tile].append(dict(job, ready=edge + wait))
            if job["last"]:
                last_arrivals[tile] += 1
            if not job["lead"] and not back:
                stalled[tile] = True

        # lane steps
        for tile in range(TILES):
            step = running[tile]
            if step is not None and not stalled[tile]:
                step["slot"] += 1
                slot = step["slot"]
                if slot <= step["count_a"] or step["first"] < slot <= step["first"] + step["count_b"]:
                    last_issue = max(last_issue, edge)
                if step["pivot"] and slot == step["first"] + 1:
                    pivot_back[step["column"] + 1] = edge + 21
                if slot == step["length"]:
                    running[tile] = None
                    last_end = max(last_end, edge)
                    if step["last"]:
                        columns_done[tile] += 1
            if running[tile] is None and not stalled[tile] and queues[tile] and queues[tile][0]["ready"] <= edge:
                job = queues[tile].pop(0)
                own = feeds[tile]
                if back:
                    first = max(own, RECUR)
                    count_a, count_b = own, 0 if job["lead"] else own
                    length = first if job["lead"] else 2 * first
                    if job["lead"]:
                        first = length
                elif job["lead"]:
                    first, count_a, count_b, length = own + 2, own, 0, own + 2
                else:
                    slots = own + len([j for j in range(tile, K, TILES) if job["column"] < j <= job["row"]])
                    first, count_a, count_b = max(slots, RECUR), slots, slots
                    length = first + max(slots, 1)
                pivot = not back and not job["lead"] and job["row"] == job["column"] + 1 and tile == job["row"] % TILES
                running[tile] = dict(job, slot=0, first=first, count_a=count_a, count_b=count_b, length=length, pivot=pivot)

        # the owner's words
        if sending is not None and sending["at"] == edge:
            row, col = sending["row"], sending["column"]
            inject(edge, col % TILES, {"lead": False, "column": col, "row": row, "last": row == K - 1})
            if back:
                gap = 2 * max(feeds_max, RECUR)
            else:
                slots = feeds_max + ceil_div(row - col, 8)
                gap = max(slots, RECUR) + slots + 1
            sending = dict(sending, row=row + 1, at=edge + gap) if row + 1 < K else None

        # the owner's lead
        if 0 <= column < K and sending is None:
            owner = column % TILES
            if back:
                ready = lead_edge is not None and lead_edge <= edge
            else:
                ready = columns_done[owner] == column and column in pivot_back and pivot_back[column] < edge
            if ready:
                inject(edge, owner, {"lead": True, "column": column, "row": column, "last": column == K - 1})
                if column + 1 < K:
                    first_gap = 2 * max(feeds_max, RECUR) - 2 if back else max(feeds_max + 2, 9)
                    sending = {"column": column, "row": column + 1, "at": edge + first_gap}
                column += -1 if back else 1
                lead_edge = None
        if back and column >= 0 and lead_edge is None and last_arrivals[column % TILES] == K - 1 - column:
            lead_edge = edge + 1

        if not 0 <= column < K and sending is None and not arrivals and not any(running) and not any(queues):
            return last_issue, last_end


def column_cycles(K, N, back):
    """FACT or BACK from its issue to the next issue."""
    last_issue, last_end = _column_schedule(K, N, back)
    return max(last_issue + 13, last_end + 6)


def phase_cycles(K, N):
    """Cycles of each phase whose length depends on K and N alone, with the
    precoder port always ready. Each is counted from the issue of its command
    to the issue of the next, ROOTS from the end of the last evaluation to the
    issue of SCALE. POWER and the evaluations are given by normalization_cycles."""
    beats = N * ceil_div(K, 2)
    return {
        "CONFIG": 9,
        "COPY": 10 + ceil_div(K, 2) * ceil_div(N, 8),
        "GRAM": gram_cycles(K, N),
        "FACT": column_cycles(K, N, back=False),
        "BACK": column_cycles(K, N, back=True),
        "ROOTS": 5 + 29 * K,
        "SCALE": 21 + ceil_div(K, 2) + K * ceil_div(N, 8),
        "UNLOAD": beats + 13,
    }


# Normalization unit

# Tiles 2 to 5 sit one register closer to the unloader than the others.
TILE_SKEW = [0, 0, -1, -1, -1, -1, 0, 0]


def power_beat_ready(K, feeds, tile):
    """Cycle from the issue of POWER at which the tile's first b_t beat is in the unloader."""
    groups = [min(8, K - k) for k in range(0, K, 8)]
    return 13 + max(feeds, 1) * sum(2 * max(g, RECUR) for g in groups) + min(groups[-1], RECUR) + TILE_SKEW[tile]


def eval_beat_ready(K, feeds, tile):
    """Cycle from the issue of EVAL at which the tile's summary beat is in the unloader."""
    slots = ceil_div(feeds, 2)
    extra = [0, 1, 3, 4 + K, 7 + 4 * K][slots]
    return 28 + (17 * K + 1) // 2 + extra + TILE_SKEW[tile]


def _norm_unit(K, N, power, positive=None, outcome=None):
    """Steps the normalization unit, the unloader's request queue and the
    sequencer's wait through POWER or one EVAL. Returns the cycles from the
    issue of the command to the issue of the next one."""
    groups = ceil_div(K, 4)
    last = K - 1
    feeds = [len(tile_feeds(t, N)) for t in range(TILES)]
    ready_rule = power_beat_ready if power else eval_beat_ready
    ready = [ready_rule(K, feeds[t], t) for t in range(TILES)]

    # The beats asked for, by tile: POWER takes each tile's in turn, EVAL
    # goes round the tiles. A tile's beats follow its first one a cycle apart.
    if power:
        order = [t for t in range(TILES) for _ in range(groups)]
    else:
        order = [r % TILES for r in range((groups + 1) * TILES)]
    available = []
    for index, tile in enumerate(order):
        available.append(ready[tile] - 1 + order[:index].count(tile))

    if outcome is not None:
        over, capped, loads = outcome["over"], outcome["capped"], outcome["loads"]

    state = "SUM_TARGET" if power else "STREAM"
    requests_left = len(order)
    next_request = 0
    budget = 2
    request_valid = False
    queue = []
    reply_valid = False
    replies = 0
    results = {}
    in_flight = 0
    issue_valid = False
    divisions = {}
    pending = 0
    division_gap = 0
    beam = lane = group = tile = 0
    read_index = 0
    read_ready = read_positive = False
    skip_left = 0
    merging = scan_full = factor_held = False
    scan_group = 0

    cycle = 1
    while True:
        result = results.pop(cycle, None)
        chain_now = result == "chain"
        division_done = divisions.pop(cycle, False)
        reply_ready = replies != 0
        request_now = requests_left != 0 and budget != 0
        take = bool(queue) and cycle >= available[queue[0]]
        operation = None
        pop = False
        push = False
        start_division = False
        following = state

        if state == "SUM_TARGET":
            operation = "beam"
            following = "SUM_BEAT"

        elif state == "SUM_BEAT":
            if reply_ready and (tile == 0 or group != 0 or lane != 0 or in_flight == 0):
                if beam <= last and tile != 0:
                    operation = "beam"
                pop = lane == 3
                beam += 1
                if lane == 3:
                    if group == groups - 1:
                        group = 0
                        beam = 0
                        if tile == 7:
                            following = "SUM_DRAIN"
                        tile = (tile + 1) % TILES
                    else:
                        group += 1
                lane = (lane + 1) % 4

        elif state == "SUM_DRAIN":
            if in_flight == 0:
                read_index = 0
                read_ready = False
                following = "BEAM_SCAN"

        elif state == "BEAM_SCAN":
            # s2 = P_beam / b, a division every eight cycles, or zero for an idle beam
            if division_done:
                operation = "beam"
            elif read_ready and beam <= last and not read_positive:
                operation = "beam"
            kept = pending - division_done
            advance = False
            if beam <= last:
                if read_ready and read_positive:
                    if division_gap == 0 and kept != 2:
                        push = advance = start_division = True
                elif read_ready and not division_done:
                    advance = True
            elif pending == 0:
                following = "FINISH"
            read_positive = read_index <= last and positive[read_index]
            read_ready = not advance
            if advance:
                beam += 1
                read_index = beam

        elif state == "STREAM":
            if read_index + 2 > last:
                tile = 0
                following = "FEED_MERGE"
            read_index += 2

        elif state == "FEED_MERGE":
            pop = reply_ready
            if reply_ready:
                if tile == 7:
                    following = "DECIDE"
                tile = (tile + 1) % TILES

        elif state == "DECIDE":
            merging = True
            scan_full = False
            group = lane = 0
            skip_left = groups * TILES
            following = "PASS" if over and not capped else "SKIP"

        elif state == "SKIP":
            pop = reply_ready
            if reply_ready:
                skip_left -= 1
                if skip_left == 0:
                    following = "CAP_RECIP" if over else "FINISH"

        elif state == "PASS":
            # Merge one group of G from the tiles while the one before sends its divisions
            take_beat = merging and reply_ready and (tile != 7 or not scan_full)
            pop = take_beat
            if not chain_now and (factor_held or division_done):
                operation = "chain"
            kept = pending - division_done
            next_lane, next_full, next_merging = lane, scan_full, merging
            if take_beat:
                if tile == 7:
                    next_full = True
                    scan_group = group
                    next_lane = 0
                    group += 1
                    if group == groups:
                        next_merging = False
                tile = (tile + 1) % TILES
            if scan_full:
                scan_beam = scan_group * 4 + lane
                loading = scan_beam <= last and loads[scan_beam]
                if not loading or (division_gap == 0 and kept != 2):
                    push = start_division = loading
                    next_lane = (lane + 1) % 4
                    if lane == 3:
                        next_full = False
            finished = not merging and not scan_full and pending == 0 and not factor_held
            if division_done and (chain_now or factor_held):
                factor_held = True
            elif not chain_now:
                factor_held = False
            lane, scan_full, merging = next_lane, next_full, next_merging
            if finished:
                following = "FINISH"

        elif state == "CAP_RECIP":
            start_division = push = True
            following = "CAP_WAIT"

        elif state == "CAP_WAIT":
            if division_done:
                following = "CAP_FACTOR"

        elif state == "CAP_FACTOR":
            operation = "beam"
            following = "CAP_DRAIN"

        elif state == "CAP_DRAIN":
            if in_flight == 0 and not issue_valid:
                beam = 0
                following = "CAP_SCALE"

        elif state == "CAP_SCALE":
            operation = "beam"
            if beam == last:
                following = "FINISH"
            beam += 1

        elif state == "FINISH":
            if in_flight == 0 and not issue_valid:
                # done, the sequencer's busy flag, its wait, ISSUE and the edge that drives the command
                return cycle + 5

        # requests to the unloader, two unanswered at most
        if request_now:
            requests_left -= 1
        budget += pop - request_now
        if take:
            queue.pop(0)
        if request_valid:
            queue.append(next_request)
            next_request += 1
        request_valid = request_now
        replies += reply_valid - pop
        reply_valid = take

        # the multiply-add lane returns a result seven cycles after the request
        issuing = chain_now or operation is not None
        if issuing:
            results[cycle + 7] = "chain" if operation == "chain" and not chain_now else "beam"
        in_flight += issuing - (result is not None)
        issue_valid = issuing

        # the shared divider, ten cycles from the request
        if division_gap:
            division_gap -= 1
        pending += push - division_done
        if start_division:
            division_gap = 7
            divisions[cycle + 10] = True

        state = following
        cycle += 1


def normalization_cycles(K, N, beam_power, evaluations):
    """POWER and each evaluation, from the issue of its command to the issue
    of the next. The last evaluation ends where the roots begin."""
    positive = [is_positive_normal(b) for b in beam_power]
    power = _norm_unit(K, N, True, positive=positive)
    return power, [_norm_unit(K, N, False, outcome=outcome) for outcome in evaluations]


def update_cycles(K, N, beam_power, evaluations, stalls=0):
    """CYCLES of an update, with the number of cycles in which the precoder
    port held pc_valid high and pc_ready low."""
    phases = phase_cycles(K, N)
    power, evaluation = normalization_cycles(K, N, beam_power, evaluations)
    lanes = phases["COPY"] + phases["GRAM"] + phases["FACT"] + phases["BACK"]
    return lanes + power + sum(evaluation) + phases["ROOTS"] + phases["SCALE"] + phases["UNLOAD"] - 3 + stalls
