# ----------------------------------------------------------------------------
# kpb_model.py
# Cycle reference model of the KPB sample domain
# ----------------------------------------------------------------------------

from dataclasses import dataclass, field, replace

BEAMS = 4
WINDOW = 256
FIRST_WIN_START = 2
SLOTS = 16
MASK64 = (1 << 64) - 1

# East expectation modes, shared with the testbench
EAST_ZERO = 0
EAST_PASS = 1
EAST_BLANK = 2
EAST_DONT_CARE_BLANK = 3
EAST_NO_CHECK = 4
EAST_ZERO_BLANK = 5

# Partition wake and sleep bounds, in cycles
AWAKE_VALID_SPAN = 250
AWAKE_DET_SPAN = 8
ASLEEP_IDLE_SPAN = 5 * WINDOW
# The start-up refill at the reset value of D ends by cycle 252
ASLEEP_AFTER_RESET = 300

# Decision and test timing bounds after a window start
DECISION_FIRST = 2
DECISION_LAST = 170


@dataclass
class Config:
    delay: int = 250
    pre: int = 64
    post: int = 128
    thresh: int = 64
    alpha: int = 6
    seed: int = 0x0400
    blank_max: int = 1024
    pause: int = 64
    k_lo: int = 8192
    k_hi: int = 16384
    a_min: int = 1
    n_min: int = 128
    slot_windows: int = 8
    combine: int = 0x1F

    def copy(self, **kwargs):
        return replace(self, **kwargs)


class ModelError(Exception):
    """Stimulus that makes the expected result depend on an open detail."""


def win_start(m):
    return FIRST_WIN_START + WINDOW * m


def to_u64(value):
    return value & MASK64


def polarization_passes(n, s1, s2, s3, s4, cfg):
    a = n * s2 - s1 * s1
    b = n ** 3 * s4 - 4 * n * n * s1 * s3 + 6 * n * s1 * s1 * s2 - 3 * s1 ** 4
    if a < max(cfg.a_min, 1):
        return False
    return cfg.k_lo * a * a <= 4096 * b <= cfg.k_hi * a * a


@dataclass
class WindowResult:
    index: int
    words: list
    n: int
    n_valid: int
    data_pass: bool
    complete: str          # "yes", "no" or "maybe"
    processed: str         # "yes", "no" or "maybe"
    passed: bool = False
    released: bool = False


@dataclass
class EpochResult:
    e0: int
    length: int
    east: list                       # per beam: list of (rel cycle, mode, delay)
    strobes: list                    # rel cycles of int_strobe
    windows: list                    # per beam: list of WindowResult
    banks: dict                      # (beam, integration) -> {slot: [16 words]}
    blank_events: list               # per beam: rel read-side cycles of valid blanked samples
    pause_events: list               # per beam: rel cycles where a pause starts
    det_comb: list                   # rel cycles with det_comb set
    det_out: list                    # per beam: rel cycles with det_out set
    queue_peak: list                 # per beam: largest queue occupancy
    merges: list                     # per beam: rel cycles of full-queue merges
    configs: list                    # (rel window start, Config)
    notes: list = field(default_factory=list)
    read_side: list = None           # per beam: (out_v, out_h, out_valid, out_blank) by rel cycle


class EpochModel:
    def __init__(self, west, e0, e_end, changes, num_lags=7, alpha_variant=0,
                 bg_lags=(1, 2, 3, 4)):
        self.west = west
        self.e0 = e0
        self.length = e_end - e0
        self.changes = dict(changes)
        self.num_lags = num_lags
        self.alpha_variant = alpha_variant
        self.bg_lags = bg_lags
        self.issues = []

    # ------------------------------------------------------------------------
    # Configuration schedule
    # ------------------------------------------------------------------------
    def build_schedule(self):
        cfg = Config()
        schedule = [(0, cfg)]
        for m in sorted(self.changes):
            new = self.changes[m]
            if new != cfg:
                schedule.append((win_start(m), new))
                cfg = new
        self.schedule = schedule
        length = self.length
        self.cfg_index = [0] * (length + 8)
        k = 0
        for t in range(length + 8):
            while k + 1 < len(schedule) and schedule[k + 1][0] <= t:
                k += 1
            self.cfg_index[t] = k

    def cfg_at(self, t):
        if t < 0:
            return self.schedule[0][1]
        return self.schedule[self.cfg_index[min(t, len(self.cfg_index) - 1)]][1]

    def issue(self, text):
        self.issues.append(text)

    # ------------------------------------------------------------------------
    # Input stage
    # ------------------------------------------------------------------------
    def input_stage(self):
        length = self.length
        e0 = self.e0
        self.in_v = []
        self.in_h = []
        self.in_valid = []
        self.p_nom = []
        self.p_alt = []
        self.west_valid = []
        for beam in range(BEAMS):
            v_arr, h_arr, valid_arr = self.west[beam]
            iv = [0] * length
            ih = [0] * length
            ivalid = [0] * length
            pn = [0] * length
            pa = [0] * length
            wv = [0] * length
            for u in range(3, length):
                n = e0 + u - 2
                v = v_arr[n]
                h = h_arr[n]
                ok = valid_arr[n]
                power = v * v + h * h
                pa[u] = power
                if ok:
                    iv[u] = v
                    ih[u] = h
                    ivalid[u] = 1
                    pn[u] = power
            for x in range(2, length):
                wv[x] = valid_arr[e0 + x - 1]
            self.in_v.append(iv)
            self.in_h.append(ih)
            self.in_valid.append(ivalid)
            self.p_nom.append(pn)
            self.p_alt.append(pa)
            self.west_valid.append(wv)

    # ------------------------------------------------------------------------
    # Main cycle loop
    # ------------------------------------------------------------------------
    def run(self):
        self.build_schedule()
        self.input_stage()
        length = self.length

        # D changes: read side switches at c + 2, gap until c + 1 + D
        d_changes = []
        for k in range(1, len(self.schedule)):
            c, cfg = self.schedule[k]
            if cfg.delay != self.schedule[k - 1][1].delay:
                d_changes.append((c, self.schedule[k - 1][1].delay, cfg.delay))
        read_delay = [0] * length
        gap = [False] * length
        d_now = Config().delay
        di = 0
        for t in range(length):
            while di < len(d_changes) and t >= d_changes[di][0] + 2:
                d_now = d_changes[di][2]
                di += 1
            read_delay[t] = d_now
            if t - d_now - 1 < 2:
                gap[t] = True
        refill = [False] * length
        for c, _, d_new in d_changes:
            for t in range(c + 2, min(c + 2 + d_new, length)):
                gap[t] = True
                refill[t] = True
        self.read_delay = read_delay
        self.gap = gap
        self.refill = refill
        clear_cycles = set(c + 1 for c, _, _ in d_changes)

        # prefix sums of power for S16
        pre_nom = []
        pre_alt = []
        for beam in range(BEAMS):
            pn = [0] * (length + 1)
            pa = [0] * (length + 1)
            acc_n = acc_a = 0
            for u in range(length):
                acc_n += self.p_nom[beam][u]
                acc_a += self.p_alt[beam][u]
                pn[u + 1] = acc_n
                pa[u + 1] = acc_a
            pre_nom.append(pn)
            pre_alt.append(pa)

        out_v = [[0] * length for _ in range(BEAMS)]
        out_h = [[0] * length for _ in range(BEAMS)]
        out_valid = [[0] * length for _ in range(BEAMS)]
        out_blank = [[0] * length for _ in range(BEAMS)]
        bg_hist = [[0] * (length + 1) for _ in range(BEAMS)]
        det_out = [[0] * (length + 1) for _ in range(BEAMS)]
        det_comb = [0] * (length + 1)
        queue_busy = [[0] * length for _ in range(BEAMS)]
        dc_zone = [[0] * length for _ in range(BEAMS)]
        paused = [[0] * length for _ in range(BEAMS)]

        acc = [Config().seed << Config().alpha] * BEAMS
        acc_alpha = [Config().alpha] * BEAMS
        queues = [[] for _ in range(BEAMS)]
        run_count = [0] * BEAMS
        pause_left = [0] * BEAMS
        blank_events = [[] for _ in range(BEAMS)]
        pause_events = [[] for _ in range(BEAMS)]
        queue_peak = [0] * BEAMS
        merges = [[] for _ in range(BEAMS)]
        last_pop = [-100] * BEAMS
        dc_until = [-1] * BEAMS

        alpha_changes = {}
        seed_changes = {}
        for k in range(1, len(self.schedule)):
            c, cfg = self.schedule[k]
            old = self.schedule[k - 1][1]
            if cfg.alpha != old.alpha:
                alpha_changes[c] = (old.alpha, cfg.alpha)
            if cfg.seed != old.seed:
                seed_changes[c] = cfg.seed

        # awake bound needs valid history: prefix counts of west valid
        wv_prefix = []
        for beam in range(BEAMS):
            pref = [0] * (length + 1)
            s = 0
            for x in range(length):
                s += self.west_valid[beam][x]
                pref[x + 1] = s
            wv_prefix.append(pref)
        self.wv_prefix = wv_prefix

        prev_comb = 0
        for t in range(length):
            cfg = self.cfg_at(t)
            if t in clear_cycles:
                for beam in range(BEAMS):
                    queues[beam] = []

            # read side and tracker
            # Samples are indexed by their input-stage cycle. The read side
            # output of cycle t carries sample t - D - 1.
            d_read = read_delay[t]
            u = t - d_read - 1
            alpha = cfg.alpha
            for beam in range(BEAMS):
                a = acc[beam]
                bg_hist[beam][t] = (a >> acc_alpha[beam]) & 0x7FFFF
                q = queues[beam]
                ov = oh = ovalid = oblank = 0
                if not gap[t]:
                    while q and q[0][1] < u:
                        q.pop(0)
                        last_pop[beam] = t
                    in_interval = bool(q) and q[0][0] <= u <= q[0][1]
                    if pause_left[beam] > 0:
                        pause_left[beam] -= 1
                        blanked = False
                    elif in_interval:
                        blanked = True
                        run_count[beam] += 1
                        if cfg.blank_max and run_count[beam] == cfg.blank_max:
                            pause_left[beam] = cfg.pause
                            run_count[beam] = 0
                            pause_events[beam].append(t)
                    else:
                        blanked = False
                        run_count[beam] = 0
                    ovalid = self.in_valid[beam][u]
                    if blanked:
                        oblank = 1
                        if ovalid:
                            blank_events[beam].append(t)
                    elif ovalid:
                        ov = self.in_v[beam][u]
                        oh = self.in_h[beam][u]
                out_v[beam][t] = ov
                out_h[beam][t] = oh
                out_valid[beam][t] = ovalid
                out_blank[beam][t] = oblank
                if q:
                    queue_busy[beam][t] = 1
                if pause_left[beam] > 0:
                    paused[beam][t] = 1

                # tracker takes this output at the next edge
                take = ovalid and not oblank
                power = ov * ov + oh * oh
                if t in seed_changes:
                    # A new SEED loads ACC in place of the edge's update,
                    # with the ALPHA that is applied with it.
                    a_new = cfg.alpha
                    a = seed_changes[t] << a_new
                    if self.alpha_variant == 2 and take:
                        a = a + power - (a >> a_new)
                    acc_alpha[beam] = a_new
                elif t in alpha_changes:
                    a_old, a_new = alpha_changes[t]
                    variant = self.alpha_variant
                    if variant == 0:
                        a = (a >> a_old) << a_new
                    elif variant == 1:
                        if take:
                            a = a + power - (a >> a_old)
                        a = (a >> a_old) << a_new
                    else:
                        a = (a >> a_old) << a_new
                        if take:
                            a = a + power - (a >> a_new)
                    acc_alpha[beam] = a_new
                elif take:
                    a = a + power - (a >> alpha)
                acc[beam] = a & 0x7FFFFFFF

            # detector: det_out in cycle t compares S16 of sample t - 3
            s = t - 3
            thr_lo = min(self.cfg_at(t - k).thresh for k in range(0, 4))
            thr_hi = max(self.cfg_at(t - k).thresh for k in range(0, 4))
            thr = self.cfg_at(t - 1).thresh
            for beam in range(BEAMS):
                if s < 0:
                    det_out[beam][t] = 0
                    continue
                lo = max(s - 15, 0)
                s16 = pre_nom[beam][s + 1] - pre_nom[beam][lo]
                s16_alt = pre_alt[beam][s + 1] - pre_alt[beam][lo]
                bg = bg_hist[beam][t - 2] if t >= 2 else bg_hist[beam][0]
                hit = s16 > thr * bg
                det_out[beam][t] = 1 if hit else 0
                # The result must not depend on the BG lag, the power of an
                # invalid sample, or the cycle at which THRESH changes.
                bgs = [bg_hist[beam][max(t - k, 0)] for k in self.bg_lags]
                s_lo = min(s16, s16_alt)
                s_hi = max(s16, s16_alt)
                sure_hit = s_lo > thr_hi * max(bgs)
                sure_miss = s_hi <= thr_lo * min(bgs)
                counted = any((self.cfg_at(t + k).combine >> beam) & 1 for k in (-1, 0, 1))
                if counted and not (sure_hit or sure_miss):
                    self.issue("beam %d cycle %d: detection within timing tolerance of the threshold" % (beam, t))

            # combiner, one cycle after det_out
            prev_cfg = self.cfg_at(t - 1)
            count = 0
            for beam in range(BEAMS):
                if (prev_cfg.combine >> beam) & 1 and det_out[beam][t - 1 if t else 0] and t > 0:
                    count += 1
            least = max((prev_cfg.combine >> 4) & 7, 1)
            comb = 1 if count >= least else 0
            det_comb[t] = comb

            # guard logic for sample t - 4, with the guard offsets that a
            # change at W forms for the det_comb of W + 2 on
            if comb:
                sample = t - 4
                guard_cfg = self.cfg_at(t - 2)
                pre_eff = min(guard_cfg.pre, guard_cfg.delay - 8)
                start = sample - pre_eff
                end = sample + guard_cfg.post
                read_now = t - read_delay[t] - 1
                for beam in range(BEAMS):
                    q = queues[beam]
                    # A sleeping partition indexes the interval from its frozen
                    # sample count, so its blank flags are not judged.
                    if not self.awake_at(beam, t):
                        dc_until[beam] = max(dc_until[beam], end + read_delay[t] + 1 + 12)
                    # A continuing run extends its own interval, also the one
                    # pushed after a clear, and an end never moves back.
                    if prev_comb and q:
                        q[-1][1] = max(q[-1][1], end)
                        continue

                    # A new run and every interval that ends at or after its
                    # start - 1 become one interval, their union.
                    joined = [k for k, (_, e) in enumerate(q) if e >= start - 1]
                    if joined:
                        first = joined[0]
                        q[first:] = [[min(q[first][0], start), max(q[-1][1], end)]]
                    elif len(q) >= 4:
                        q[-1][1] = end
                        merges[beam].append(t)
                    else:
                        q.append([start, end])
                    # A head removal within a few cycles decides between a
                    # push and a merge, which the specification leaves open.
                    if len(q) >= 3:
                        near = [e for _, e in q if abs(e - read_now) <= 5]
                        if near or t - last_pop[beam] <= 5:
                            self.issue("beam %d cycle %d: queue occupancy at a head removal" % (beam, t))
                    queue_peak[beam] = max(queue_peak[beam], len(q))
            prev_comb = comb

            for beam in range(BEAMS):
                if dc_until[beam] >= t:
                    dc_zone[beam][t] = 1

        self.out_v = out_v
        self.out_h = out_h
        self.out_valid = out_valid
        self.out_blank = out_blank
        self.det_out_arr = det_out
        self.det_comb_arr = det_comb
        self.queue_busy = queue_busy
        self.dc_zone = dc_zone
        self.paused = paused
        self.blank_events = blank_events
        self.pause_events = pause_events
        self.queue_peak = queue_peak
        self.merges = merges
        self.check_change_rules()
        return self.finish()

    # ------------------------------------------------------------------------
    # Sleep bounds
    # ------------------------------------------------------------------------
    def awake_at(self, beam, x):
        """The partition is certainly clocked in cycle x."""
        lo = max(x - AWAKE_VALID_SPAN, 0)
        if self.wv_prefix[beam][x + 1] - self.wv_prefix[beam][lo] > 0:
            return True
        return False

    def activity_arrays(self):
        length = self.length
        self.awake = []
        self.asleep = []
        comb = self.det_comb_arr
        for beam in range(BEAMS):
            awake = [False] * length
            asleep = [False] * length
            last = None
            paused = self.paused[beam]
            refill = self.refill
            for x in range(length):
                # busy holds the partition through a pause and a refill
                active = (self.west_valid[beam][x] or comb[x] or self.queue_busy[beam][x]
                          or self.out_blank[beam][x] or paused[x] or refill[x])
                if active:
                    last = x
                if self.awake_at(beam, x):
                    awake[x] = True
                else:
                    lo = max(x - AWAKE_DET_SPAN, 0)
                    if any(comb[lo:x + 1]) or self.queue_busy[beam][x]:
                        awake[x] = True
                    elif x >= 2 and (all(paused[x - 2:x + 1]) or all(refill[x - 2:x + 1])):
                        awake[x] = True
                if last is None:
                    asleep[x] = x >= ASLEEP_AFTER_RESET
                else:
                    asleep[x] = x - last >= ASLEEP_IDLE_SPAN
            self.awake.append(awake)
            self.asleep.append(asleep)

    def check_change_rules(self):
        comb = self.det_comb_arr
        length = self.length
        for k in range(1, len(self.schedule)):
            c, cfg = self.schedule[k]
            old = self.schedule[k - 1][1]
            lo = max(c - 8, 0)
            hi = min(c + 8, length - 1)
            # PRE and POST act from an exact cycle, so only other fields keep
            # det_comb away from the change
            guards_only = cfg.copy(pre=old.pre, post=old.post) == old
            if any(comb[lo:hi + 1]) and not guards_only:
                self.issue("det_comb within 8 cycles of a configuration change at %d" % c)
            if cfg.delay != old.delay:
                lo = max(c - old.post - cfg.post - 40, 0)
                if any(comb[lo:hi + 1]):
                    self.issue("det_comb before a change of D at %d" % c)
            for beam in range(BEAMS):
                lo = max(c - 4, 0)
                if any(self.out_blank[beam][lo:min(c + 5, length)]):
                    self.issue("beam %d blanks across a configuration change at %d" % (beam, c))
                if self.queue_busy[beam][min(c, length - 1)] and cfg.delay != old.delay:
                    self.issue("beam %d holds an interval at a change of D at %d" % (beam, c))

    # ------------------------------------------------------------------------
    # Windows, records, banks
    # ------------------------------------------------------------------------
    def finish(self):
        self.activity_arrays()
        length = self.length
        half = (self.num_lags - 1) // 2
        windows = [[] for _ in range(BEAMS)]
        last_window = (length - FIRST_WIN_START - 2 - WINDOW - half - 2) // WINDOW
        for beam in range(BEAMS):
            ov = self.out_v[beam]
            oh = self.out_h[beam]
            ovalid = self.out_valid[beam]
            oblank = self.out_blank[beam]
            awake = self.awake[beam]
            asleep = self.asleep[beam]
            for m in range(0, last_window + 1):
                c = win_start(m)
                first = c + 2
                last = c + WINDOW + 1
                n = n_valid = 0
                sv = [0, 0, 0, 0]
                sh = [0, 0, 0, 0]
                for t in range(first, last + 1):
                    if ovalid[t]:
                        n_valid += 1
                        if not oblank[t]:
                            n += 1
                    x = ov[t]
                    y = oh[t]
                    if x:
                        x2 = x * x
                        sv[0] += x
                        sv[1] += x2
                        sv[2] += x2 * x
                        sv[3] += x2 * x2
                    if y:
                        y2 = y * y
                        sh[0] += y
                        sh[1] += y2
                        sh[2] += y2 * y
                        sh[3] += y2 * y2
                corr = []
                for k in range(-half, half + 1):
                    total = 0
                    for t in range(first, last + 1):
                        x = ov[t]
                        if x:
                            total += x * oh[t - k]
                    corr.append(total)
                words = [(1 << 48) | (n_valid << 24) | n]
                words += [to_u64(v) for v in sv]
                words += [to_u64(v) for v in sh]
                words += [to_u64(v) for v in corr]
                words += [0] * (16 - len(words))
                cfg_end = self.cfg_at(win_start(m + 1))
                cfg_begin = self.cfg_at(c)
                verdicts = []
                for cfg in (cfg_end, cfg_begin):
                    verdicts.append(n >= cfg.n_min
                                    and polarization_passes(n, *sv, cfg)
                                    and polarization_passes(n, *sh, cfg))
                if verdicts[0] != verdicts[1]:
                    self.issue("beam %d window %d: test result depends on the configuration change" % (beam, m))
                data_pass = verdicts[0]
                span = range(max(c - 2, 0), last + 2)
                if any(self.gap[t] for t in range(first, last + 1)):
                    complete = "no"
                elif all(awake[x] for x in span):
                    complete = "yes"
                elif any(asleep[x] for x in span):
                    complete = "no"
                else:
                    complete = "maybe"
                proc_span = range(max(c - 2, 0), min(win_start(m + 2) + DECISION_LAST, length))
                if all(awake[x] for x in proc_span):
                    processed = "yes"
                elif all(asleep[x] for x in range(max(c - 2, 0), min(win_start(m + 1) + 2, length))):
                    processed = "no"
                else:
                    processed = "maybe"
                if complete == "maybe" and data_pass:
                    self.issue("beam %d window %d: passes on data but completeness is open" % (beam, m))
                w = WindowResult(m, words, n, n_valid, data_pass, complete, processed)
                w.passed = data_pass and complete == "yes"
                windows[beam].append(w)
            for m, w in enumerate(windows[beam]):
                if m == 0 or m + 1 >= len(windows[beam]):
                    w.released = False
                    continue
                w.released = windows[beam][m - 1].passed and w.passed and windows[beam][m + 1].passed

        self.windows = windows
        banks = {}
        strobes = []
        sw = self.cfg_at(0).slot_windows
        for _, cfg in self.schedule:
            if cfg.slot_windows != sw:
                raise ModelError("SLOT_WINDOWS must stay constant within an epoch")
        per_integration = SLOTS * sw
        m = per_integration + 2
        while win_start(m) < length:
            strobes.append(win_start(m))
            m += per_integration
        for beam in range(BEAMS):
            for w in windows[beam]:
                if not w.released:
                    continue
                if win_start(w.index + 2) + 200 >= length:
                    continue
                integration = w.index // per_integration
                slot = (w.index // sw) % SLOTS
                bank = banks.setdefault((beam, integration), {})
                if slot not in bank:
                    bank[slot] = list(w.words)
                else:
                    bank[slot] = [to_u64(a + b) for a, b in zip(bank[slot], w.words)]

        east = []
        for beam in range(BEAMS):
            segs = []
            prev = None
            for e in range(length):
                t = e - 1
                if t < 0 or self.gap[t]:
                    mode, d = EAST_ZERO, 0
                elif t - self.read_delay[t] - 1 < 3:
                    # The input stage held no sample yet, so only the
                    # interval's blank flag shows.
                    mode, d = (EAST_ZERO_BLANK if self.out_blank[beam][t] else EAST_ZERO), 0
                else:
                    d = self.read_delay[t]
                    if self.dc_zone[beam][t] and not self.in_valid[beam][t - d - 1]:
                        mode = EAST_DONT_CARE_BLANK
                    elif self.out_blank[beam][t]:
                        mode = EAST_BLANK
                    else:
                        mode = EAST_PASS
                key = (mode, d)
                if key != prev:
                    segs.append((e, mode, d))
                    prev = key
            east.append(segs)

        return EpochResult(
            e0=self.e0, length=length, east=east, strobes=strobes, windows=windows,
            banks=banks, blank_events=self.blank_events, pause_events=self.pause_events,
            det_comb=[t for t in range(length) if self.det_comb_arr[t]],
            det_out=[[t for t in range(length) if self.det_out_arr[b][t]] for b in range(BEAMS)],
            queue_peak=self.queue_peak, merges=self.merges, configs=list(self.schedule),
            notes=list(self.issues),
            read_side=[(self.out_v[b], self.out_h[b], self.out_valid[b], self.out_blank[b])
                       for b in range(BEAMS)])


# ----------------------------------------------------------------------------
# Counter expectations
# ----------------------------------------------------------------------------
def counter_range(result, beam, name, t_first, t_last):
    """Range of a counter copied somewhere in rel cycles [t_first, t_last]."""
    if name == "pauses":
        events = result.pause_events[beam]
        lo = sum(1 for t in events if t < t_first)
        hi = sum(1 for t in events if t <= t_last)
        return lo & 0xFFFF, hi & 0xFFFF
    if name == "blanked":
        events = result.blank_events[beam]
        lo = sum(1 for t in events if t < t_first)
        hi = sum(1 for t in events if t <= t_last)
        return lo & 0xFFFFFF, hi & 0xFFFFFF
    lo = hi = 0
    for w in result.windows[beam]:
        literal_first = win_start(w.index + 2) + DECISION_FIRST
        literal_last = win_start(w.index + 2) + DECISION_LAST
        early_first = win_start(w.index + 1) + DECISION_FIRST
        if name == "released":
            # busy holds the partition awake until the release itself
            if not w.released:
                continue
            lo += literal_last < t_first
            hi += literal_first <= t_last
        else:
            if w.released or w.processed == "no":
                continue
            if w.processed == "yes":
                lo += literal_last < t_first
                first = early_first if not w.passed else literal_first
                hi += first <= t_last
            else:
                hi += win_start(w.index) + DECISION_FIRST <= t_last
    return lo & 0xFFFF, hi & 0xFFFF


def simulate(west, e0, e_end, changes, num_lags=7, bg_lags=(1, 2, 3, 4)):
    """Run the nominal model, and the tracker variants where ALPHA or SEED changes."""
    nominal = EpochModel(west, e0, e_end, changes, num_lags, bg_lags=bg_lags).run()
    reloads = set()
    cfg_prev = Config()
    for m in sorted(changes):
        if changes[m].alpha != cfg_prev.alpha or changes[m].seed != cfg_prev.seed:
            reloads.add(m)
        cfg_prev = changes[m]
    if reloads:
        for variant in (1, 2):
            other = EpochModel(west, e0, e_end, changes, num_lags, alpha_variant=variant,
                               bg_lags=bg_lags).run()
            if other.east != nominal.east or other.banks != nominal.banks:
                nominal.notes.append("tracker reload variant %d changes the result" % variant)
    return nominal
