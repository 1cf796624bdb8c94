# ----------------------------------------------------------------------------
# kpb_case.py
# Scenario builder and case file writer for the testbench
# ----------------------------------------------------------------------------

import os
from dataclasses import dataclass, field

from kpb_model import (BEAMS, Config, EAST_NO_CHECK, EAST_ZERO, ModelError,
                       SLOTS, WINDOW, counter_range, simulate, win_start)
from kpb_stim import Stimulus

# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------
ID_VALUE = 0x4B504201

REG = {
    "ID": 0x0000, "STATUS": 0x0004, "APPLY": 0x0008, "SNAPSHOT": 0x000C,
    "INT_STATUS": 0x0010, "INT_ENABLE": 0x0014,
    "DELAY": 0x0020, "PRE": 0x0024, "POST": 0x0028, "THRESH": 0x002C,
    "ALPHA": 0x0030, "SEED": 0x0034, "BLANK_MAX": 0x0038, "PAUSE": 0x003C,
    "K_LO": 0x0040, "K_HI": 0x0044, "A_MIN": 0x0048, "N_MIN": 0x004C,
    "SLOT_WINDOWS": 0x0050, "COMBINE": 0x0054,
}

# shadow register name -> (Config field, width, low, high)
SHADOW = {
    "DELAY": ("delay", 8, 16, 255),
    "PRE": ("pre", 8, 0, 255),
    "POST": ("post", 8, 0, 255),
    "THRESH": ("thresh", 8, 0, 255),
    "ALPHA": ("alpha", 4, 1, 12),
    "SEED": ("seed", 16, 0, 0xFFFF),
    "BLANK_MAX": ("blank_max", 12, 0, 0xFFF),
    "PAUSE": ("pause", 8, 0, 255),
    "K_LO": ("k_lo", 16, 0, 0xFFFF),
    "K_HI": ("k_hi", 16, 0, 0xFFFF),
    "A_MIN": ("a_min", 16, 0, 0xFFFF),
    "N_MIN": ("n_min", 9, 0, 256),
    "SLOT_WINDOWS": ("slot_windows", 8, 8, 255),
    "COMBINE": ("combine", 7, 0, 0x7F),
}

COUNTERS = ("pauses", "blanked", "released", "dropped")


def counter_addr(beam, name):
    return 0x0100 + 16 * beam + 4 * COUNTERS.index(name)


def bank_addr(beam, word, high):
    return 0x2000 | (beam << 11) | (word << 3) | (4 if high else 0)


INT_SWAP = 1
INT_OVERRUN = 2
INT_APPLIED = 4

STATUS_READOUT = 1
STATUS_APPLY = 2
STATUS_SMP_RESET = 4
STATUS_SNAPSHOT = 8

# ----------------------------------------------------------------------------
# Operation codes, shared with kpb_tb_pkg.sv
# ----------------------------------------------------------------------------
OP_WAIT_SMP = 1
OP_WAIT_HCLK = 2
OP_SEQ = 3
OP_POLL = 4
OP_BANK_DUMP = 5
OP_SMP_RESET = 6
OP_H_RESET = 7
OP_WAIT_STROBE = 8
OP_STORM = 9
OP_CHECK_IRQ = 10
OP_WAIT_RESETS = 11
OP_END = 12
OP_FIRST_ACCESS = 13
OP_REFUSAL_RESET = 14

KIND_READ = 0
KIND_WRITE = 1
KIND_IDLE = 2
KIND_BUSY = 3

RESP_OKAY = 0
RESP_ERROR = 1
RESP_EITHER = 2
RESP_ANY = 3

CHECK_MASK = 0
CHECK_RANGE = 1
CHECK_FETCH = 2

TRANS_IDLE = 0
TRANS_BUSY = 1
TRANS_NONSEQ = 2
TRANS_SEQ = 3

BURST_SINGLE = 0
BURST_INCR = 1
BURST_WRAP4 = 2
BURST_INCR4 = 3

MAGIC = 0x4B50425443415345
CASE_WORDS = 1 << 17
HEADER_WORDS = 24

# Script time estimate: smp cycles per hclk cycle, and an upper bound on
# one crossing to the sample domain and back, in hclk cycles
HCLK = 20.0 / 7.352
CROSSING_HCLK = 12

# First smp cycle whose outputs are judged, after the reset at 50 ns
FIRST_CHECKED = 8

# Outside test_mode the slave refuses an address phase at the first two hclk
# edges after hresetn rises, while its reset synchronizer still holds it.
# Scripts wait them out, and the first-access runs put transfers on them.
FABRIC_SETTLE_HCLK = 2


@dataclass
class Transfer:
    kind: int
    addr: int
    data: object = 0            # write data, expected read data, or a callable
    mask: int = 0xFFFFFFFF
    resp: int = RESP_OKAY
    size: int = 2
    burst: int = BURST_SINGLE
    trans: int = TRANS_NONSEQ
    gap: int = 0
    check: int = CHECK_MASK


@dataclass
class Epoch:
    e0: int
    end: int = None
    changes: dict = field(default_factory=dict)
    applied: Config = field(default_factory=Config)
    result: object = None
    alt_changes: dict = None
    alt_result: object = None


class Run:
    def __init__(self, name, seeds, num_lags=7):
        self.name = name
        self.stim = Stimulus(seeds)
        self.num_lags = num_lags
        self.ops = []
        self.epochs = []
        self.shadow = Config()
        self.figures = [0, 0, 0, 0]
        self.length = None
        self.bg_lags = (1, 2, 3, 4)
        self.clock = 0.0
        self.test_mode = False
        self.probes = []

    # ------------------------------------------------------------------------
    # Epochs and configuration
    # ------------------------------------------------------------------------
    @property
    def epoch(self):
        return self.epochs[-1]

    def rel(self, cycle):
        return cycle - self.epoch.e0

    def abs_win_start(self, m, epoch=None):
        epoch = epoch or self.epoch
        return epoch.e0 + win_start(m)

    def window_at(self, cycle):
        return (self.rel(cycle) - 2) // WINDOW

    def next_phase(self, cycle, phase):
        """First absolute cycle >= cycle at the given window phase."""
        rel = self.rel(cycle)
        m = (rel - 2) // WINDOW
        target = win_start(m) + phase
        if target < rel:
            target += WINDOW
        return self.epoch.e0 + target

    def soon(self, phase, margin=20):
        """First cycle at the given window phase that the script can still reach."""
        return self.next_phase(int(self.clock) + margin, phase)

    def swap_cycle(self, integration, epoch=None):
        epoch = epoch or self.epoch
        sw = epoch.applied.slot_windows
        return self.abs_win_start((integration + 1) * SLOTS * sw + 2, epoch)

    # ------------------------------------------------------------------------
    # Raw operations
    # ------------------------------------------------------------------------
    def op(self, code, arg0=0, flags=0, payload=()):
        self.ops.append((code, arg0, flags, list(payload)))
        self.clock += HCLK * self.op_hclk(code, arg0, flags, payload)

    @staticmethod
    def op_hclk(code, arg0, flags, payload):
        """Upper estimate of an operation's duration in hclk cycles."""
        if code == OP_SEQ:
            total = 2
            for item in payload:
                t = item[1]
                total += 1 + t.gap
                if t.addr >= 0x2000 and t.kind == KIND_READ:
                    total += CROSSING_HCLK
                elif t.addr in (0x0008, 0x000C) and t.kind == KIND_WRITE:
                    total += CROSSING_HCLK
            return total
        if code == OP_POLL:
            return 2 * CROSSING_HCLK
        if code == OP_BANK_DUMP:
            return payload[0][1] * (CROSSING_HCLK + 4)
        if code == OP_H_RESET and not flags & 1:
            return arg0 + 2
        if code == OP_FIRST_ACCESS:
            return arg0 + 16
        if code == OP_REFUSAL_RESET:
            return arg0 + (payload[1] >> 48) + (payload[3] >> 32) + payload[4] + 6
        if code in (OP_WAIT_HCLK, OP_STORM):
            return arg0 + 2
        return 1

    def wait_strobe(self, expected, timeout):
        self.op(OP_WAIT_STROBE, timeout, payload=[expected])
        self.clock = max(self.clock, float(expected + 2))

    def wait_smp(self, cycle, slack=0):
        if cycle < self.clock + 4:
            raise ModelError("%s: script cannot reach cycle %d before about %d"
                             % (self.name, cycle, int(self.clock)))
        self.op(OP_WAIT_SMP, cycle, payload=[slack])
        self.clock = float(cycle)

    def wait_hclk(self, count):
        self.op(OP_WAIT_HCLK, count)

    def seq(self, transfers):
        self.op(OP_SEQ, len(transfers), payload=[("xfer", t) for t in transfers])

    def read(self, addr, expect=None, mask=0xFFFFFFFF, resp=RESP_OKAY, size=2):
        if expect is None:
            expect, mask = 0, 0
        self.seq([Transfer(KIND_READ, addr, expect, mask, resp, size)])

    def write(self, addr, data, resp=RESP_OKAY, size=2):
        self.seq([Transfer(KIND_WRITE, addr, data, 0, resp, size)])

    def poll(self, addr, mask, value, timeout=2000, deadline=0):
        self.op(OP_POLL, addr, payload=[(mask << 32) | value, timeout, deadline])

    def check_irq(self, level):
        self.op(OP_CHECK_IRQ, level)

    # ------------------------------------------------------------------------
    # Register level helpers
    # ------------------------------------------------------------------------
    def reg_value(self, name, cfg=None):
        cfg = cfg or self.shadow
        fld = SHADOW[name][0]
        return getattr(cfg, fld)

    def write_reg(self, name, value, size=2):
        fld, width, low, high = SHADOW[name]
        field_value = value & ((1 << width) - 1)
        ok = size == 2 and low <= field_value <= high
        self.write(REG[name], value, RESP_OKAY if ok else RESP_ERROR, size)
        if ok:
            setattr(self.shadow, fld, field_value)
            self.shadow = self.shadow.copy()

    def configure(self, **fields):
        names = {v[0]: k for k, v in SHADOW.items()}
        for fld, value in fields.items():
            self.write_reg(names[fld], value)

    def read_shadows(self):
        for name in SHADOW:
            self.read(REG[name], self.reg_value(name))

    def apply(self, cycle):
        """Start an apply at cycle; it takes effect at the next window start."""
        rel = self.rel(cycle)
        phase = (rel - 2) % WINDOW
        # early enough in the window to finish well before the next start
        if not 8 <= phase <= 150:
            raise ModelError("apply at window phase %d" % phase)
        m = (rel - 2) // WINDOW + 1
        deadline = self.abs_win_start(m) - 12
        self.wait_smp(cycle, slack=24)
        self.write(REG["APPLY"], 1)
        self.poll(REG["STATUS"], STATUS_APPLY, 0, deadline=deadline)
        self.stage(m, self.shadow)
        return self.abs_win_start(m)

    def torn_apply(self, cycle, delay_ps, hclk_cycles=4):
        """Apply cut by hresetn: either the old or the whole new configuration."""
        rel = self.rel(cycle)
        phase = (rel - 2) % WINDOW
        if not 8 <= phase <= 150:
            raise ModelError("apply at window phase %d" % phase)
        m = (rel - 2) // WINDOW + 1
        new = self.shadow.copy()
        old = self.epoch.applied
        if new.delay == old.delay:
            raise ModelError("a torn apply needs a change of D to tell the outcomes apart")
        self.wait_smp(cycle, slack=24)
        self.op(OP_H_RESET, hclk_cycles, 1, payload=[delay_ps])
        self.write(REG["APPLY"], 1, RESP_ANY)
        self.wait_resets()
        self.shadow = Config()
        self.epoch.alt_changes = dict(self.epoch.changes)
        self.epoch.alt_changes[m] = new
        self.branch_cycle = self.abs_win_start(m) + 3
        return self.abs_win_start(m)

    def stage(self, m, cfg):
        new = cfg.copy()
        self.epoch.changes[m] = new
        self.epoch.applied = new

    def snapshot(self, cycle, beams=range(BEAMS), names=COUNTERS):
        """Copy the counters at cycle and read them back."""
        rel = self.rel(cycle)
        phase = (rel - 2) % WINDOW
        # release decisions fall in the first 170 cycles of a window
        if not 170 <= phase <= 200:
            raise ModelError("snapshot at window phase %d" % phase)
        self.wait_smp(cycle, slack=16)
        self.write(REG["SNAPSHOT"], 1)
        self.poll(REG["STATUS"], STATUS_SNAPSHOT, 0, deadline=cycle + 60)
        self.read_counters(self.epoch, rel, beams, names)

    def read_counters(self, epoch, rel_time, beams=range(BEAMS), names=COUNTERS):
        xfers = []
        for beam in beams:
            for name in names:
                bounds = (lambda e=epoch, b=beam, n=name, t=rel_time:
                          counter_range(e.result, b, n, t, t + 60))
                xfers.append(Transfer(KIND_READ, counter_addr(beam, name), bounds, 0,
                                      RESP_OKAY, 2, check=CHECK_RANGE))
        self.seq(xfers)

    def bank_word(self, beam, integration, word, high, epoch=None):
        """Lazy expected half of one bank word."""
        epoch = epoch or self.epoch

        def value(e=epoch, b=beam, i=integration, wd=word, hi=high):
            slots = e.result.banks.get((b, i), {})
            slot, index = divmod(wd, 16)
            full = slots[slot][index] if slot in slots else 0
            return (full >> 32) if hi else full & 0xFFFFFFFF
        return value

    def bank_dump(self, beam, integration, first=0, count=256, high_first=False,
                  deadline=0, epoch=None):
        epoch = epoch or self.epoch

        def words(e=epoch, b=beam, i=integration):
            slots = e.result.banks.get((b, i), {})
            flat = []
            for word in range(256):
                slot, index = divmod(word, 16)
                flat.append(slots[slot][index] if slot in slots else 0)
            return flat

        self.op(OP_BANK_DUMP, (beam << 16) | first, 1 if high_first else 0,
                payload=[("count", count, deadline), ("bank", words, first, count)])

    # ------------------------------------------------------------------------
    # Resets
    # ------------------------------------------------------------------------
    def first_reset(self, release_cycle, hclk_cycles=8):
        # the bench asserts both resets at 50 ns, smp cycle 6
        if (release_cycle + 1) * 7.352 - 50.0 < 80.0:
            raise ModelError("first sample reset shorter than 80 ns")
        self.op(OP_SMP_RESET, 0, 1, payload=[0, release_cycle])
        self.op(OP_H_RESET, hclk_cycles, 0, payload=[0])
        self.wait_hclk(FABRIC_SETTLE_HCLK)
        self.clock = float(release_cycle)
        self.epochs.append(Epoch(e0=self.epoch_start(release_cycle)))

    def epoch_start(self, release_cycle):
        # The synchronizer and its release stage let the sample domain go
        # three edges after the first edge that samples smp_rst_n high;
        # test_mode bypasses both.
        return release_cycle - 1 if self.test_mode else release_cycle + 2

    def smp_reset(self, assert_cycle, release_cycle, background=False):
        if release_cycle - assert_cycle < 11:
            raise ModelError("sample reset shorter than 80 ns")
        if assert_cycle < self.clock + 4:
            raise ModelError("%s: sample reset at %d cannot be scheduled before about %d"
                             % (self.name, assert_cycle, int(self.clock)))
        self.op(OP_SMP_RESET, 0, 1 if background else 0, payload=[assert_cycle, release_cycle])
        self.pending_release = max(getattr(self, "pending_release", 0), release_cycle)
        if not background:
            self.clock = float(release_cycle + 3)
        self.epoch.end = assert_cycle
        self.epochs.append(Epoch(e0=self.epoch_start(release_cycle)))

    def h_reset(self, hclk_cycles=4, delay_ps=0, background=False):
        self.op(OP_H_RESET, hclk_cycles, 1 if background else 0, payload=[delay_ps])
        if not background:
            self.wait_hclk(FABRIC_SETTLE_HCLK)
        self.shadow = Config()

    def first_access(self, addr, data, reset_value=0, hclk_cycles=5, release_ps=1000, idle_hclk=0,
                     resp=RESP_EITHER):
        """hresetn, then a write whose address phase is at edge idle_hclk + 1 after it."""
        if hclk_cycles * 20.0 - 1.0 + release_ps / 1000.0 < 80.0:
            raise ModelError("hresetn shorter than 80 ns")
        if not 0 < release_ps < 20000:
            raise ModelError("hresetn must be released between hclk edges")
        if resp not in (RESP_OKAY, RESP_ERROR, RESP_EITHER):
            raise ModelError("first access response must be OKAY, ERROR or either")
        self.shadow = Config()
        self.op(OP_FIRST_ACCESS, hclk_cycles, resp,
                payload=[release_ps, (idle_hclk << 48) | (addr << 32) | (data & 0xFFFFFFFF),
                         reset_value])

    def refusal_reset(self, addr, data, cut_cycle, cut_ps, hclk_cycles=5, release_ps=1000, idle_hclk=0,
                      hold_hclk=5, again_ps=1000, settle_hclk=2):
        """A refused first write, and hresetn asserted again cut_ps into cycle cut_cycle of its ERROR."""
        if hclk_cycles * 20.0 - 1.0 + release_ps / 1000.0 < 80.0:
            raise ModelError("hresetn shorter than 80 ns")
        if not 0 < release_ps < 20000:
            raise ModelError("hresetn must be released between hclk edges")
        if idle_hclk not in (0, 1):
            raise ModelError("only address phases at edges 1 and 2 are refused")
        if cut_cycle not in (1, 2):
            raise ModelError("an ERROR has two cycles")
        # The bench drives the bus 1 ns after an edge and checks 0.5 ns
        # before the next one, so the cut and the second release must lie
        # between the two.
        if not (1000 <= cut_ps <= 19000 and 1000 <= again_ps <= 19000):
            raise ModelError("hresetn must fall and rise 1 to 19 ns after an hclk edge")
        if hold_hclk < 4 or (20000 - cut_ps) + (hold_hclk - 1) * 20000 + again_ps < 80000:
            raise ModelError("second hresetn shorter than 80 ns")
        if settle_hclk < FABRIC_SETTLE_HCLK:
            raise ModelError("next transfer inside the refusal edges")
        self.shadow = Config()
        self.op(OP_REFUSAL_RESET, hclk_cycles, 0,
                payload=[release_ps, (idle_hclk << 48) | (addr << 32) | (data & 0xFFFFFFFF),
                         (cut_cycle << 32) | cut_ps, (hold_hclk << 32) | again_ps, settle_hclk])

    def wait_resets(self):
        self.op(OP_WAIT_RESETS)
        self.wait_hclk(FABRIC_SETTLE_HCLK)
        self.clock = max(self.clock + 12 * HCLK, getattr(self, "pending_release", 0) + 3.0)

    # ------------------------------------------------------------------------
    # Model and output
    # ------------------------------------------------------------------------
    def simulate(self, length, strict=True):
        self.length = length
        self.west = self.stim.render(length + 8)
        for k, epoch in enumerate(self.epochs):
            end = epoch.end if epoch.end is not None else length
            epoch.result = simulate(self.west, epoch.e0, end, epoch.changes, self.num_lags, self.bg_lags)
            if epoch.result.notes and strict:
                raise ModelError("%s epoch %d: %s" % (self.name, k, "; ".join(epoch.result.notes[:8])))
            if epoch.alt_changes is not None:
                epoch.alt_result = simulate(self.west, epoch.e0, end, epoch.alt_changes, self.num_lags, self.bg_lags)
                if epoch.alt_result.notes and strict:
                    raise ModelError("%s epoch %d branch: %s"
                                     % (self.name, k, "; ".join(epoch.alt_result.notes[:8])))

    def east_segments(self, beam, branch=False):
        segs = [(0, EAST_NO_CHECK, 0), (FIRST_CHECKED, EAST_ZERO, 0)]
        for epoch in self.epochs:
            end = epoch.end if epoch.end is not None else self.length
            if segs[-1][1] != EAST_ZERO:
                segs.append((segs[-1][0], EAST_ZERO, 0))
            result = epoch.alt_result if branch and epoch.alt_result is not None else epoch.result
            for rel, mode, d in result.east[beam]:
                cycle = epoch.e0 + rel
                if cycle >= end:
                    break
                segs.append((cycle, mode, d))
            if epoch.end is not None:
                segs.append((epoch.end, EAST_ZERO, 0))
        merged = []
        for cycle, mode, d in segs:
            if merged and merged[-1][0] == cycle:
                merged[-1] = (cycle, mode, d)
            elif merged and merged[-1][1:] == (mode, d):
                continue
            else:
                merged.append((cycle, mode, d))
        return merged

    def probe_east(self, beam, cycle):
        """Check the east port of one beam at one cycle against the model."""
        self.probes.append((cycle, beam))

    def probe_words(self):
        words = []
        for cycle, beam in sorted(self.probes):
            epoch = [e for e in self.epochs if e.e0 <= cycle][-1]
            # The east register shows in cycle e the read side output of e - 1.
            t = cycle - epoch.e0 - 1
            end = epoch.end if epoch.end is not None else self.length
            if t < 0 or cycle >= end:
                raise ModelError("%s: east probe at %d lies outside its epoch" % (self.name, cycle))
            out_v, out_h, out_valid, out_blank = epoch.result.read_side[beam]
            sample = ((out_valid[t] << 21) | (out_blank[t] << 20)
                      | ((out_v[t] & 0x3FF) << 10) | (out_h[t] & 0x3FF))
            words += [(beam << 48) | cycle, sample]
        return words

    def strobes(self):
        out = []
        for epoch in self.epochs:
            end = epoch.end if epoch.end is not None else self.length
            out += [epoch.e0 + c for c in epoch.result.strobes if epoch.e0 + c < end]
        return out

    def encode_ops(self):
        words = []
        for code, arg0, flags, payload in self.ops:
            body = []
            for item in payload:
                if isinstance(item, tuple) and item[0] == "xfer":
                    body += encode_transfer(item[1])
                elif isinstance(item, tuple) and item[0] == "count":
                    body.append((item[1] << 32) | item[2])
                elif isinstance(item, tuple) and item[0] == "bank":
                    flat = item[1]()
                    body += flat[item[2]:item[2] + item[3]]
                else:
                    body.append(item)
            words.append((code << 56) | (flags << 48) | (len(body) << 32) | (arg0 & 0xFFFFFFFF))
            words += body
        words.append(OP_END << 56)
        return words

    def write_case(self, path, generator):
        words = [0] * HEADER_WORDS
        sections = []

        def section(slot, items):
            sections.append((slot, items))

        noise, valid, pulses = self.stim.sorted_lists()
        nz = []
        for cycle, mask, amp, dc_v, dc_h in noise:
            nz += [cycle, (mask << 48) | (amp << 32) | ((dc_v & 0xFFFF) << 16) | (dc_h & 0xFFFF)]
        section(5, nz)
        section(6, [(cycle << 8) | (mask << 4) | mode for cycle, mask, mode in valid])
        pl = []
        for start, length, mask, amp_v, amp_h in pulses:
            pl += [(start << 24) | length, (mask << 48) | (amp_v << 16) | amp_h]
        section(7, pl)
        section(8, self.encode_ops())
        for beam in range(BEAMS):
            section(9 + beam, [(c << 16) | (mode << 8) | d for c, mode, d in self.east_segments(beam)])
        section(13, self.strobes() + [(1 << 62)])
        section(14, list(self.figures))
        branch = []
        if getattr(self, "branch_cycle", None):
            lists = [[(c << 16) | (mode << 8) | d for c, mode, d in self.east_segments(b, True)]
                     for b in range(BEAMS)]
            branch = [self.branch_cycle]
            offset = 5
            for lst in lists:
                branch.append((offset << 32) | len(lst))
                offset += len(lst)
            for lst in lists:
                branch += lst
        section(15, branch)
        section(16, self.probe_words())

        words[0] = MAGIC
        words[1] = self.num_lags | (int(self.test_mode) << 8)
        words[2] = self.length
        seeds = self.stim.seeds
        words[3] = seeds[0] | (seeds[1] << 32)
        words[4] = seeds[2] | (seeds[3] << 32)
        body = []
        for slot, items in sections:
            words[slot] = ((HEADER_WORDS + len(body)) << 32) | len(items)
            body += items
        words += body
        if len(words) > CASE_WORDS:
            raise ModelError("case file too large: %d words" % len(words))
        for w in words:
            assert 0 <= w < (1 << 64), hex(w)
        os.makedirs(os.path.dirname(path), exist_ok=True)
        with open(path, "w") as fh:
            fh.write("// Generated by %s\n" % generator)
            for w in words:
                fh.write("%016x\n" % w)
        return len(words)


def encode_transfer(t):
    data = t.data
    if callable(data):
        data = data()
    if t.check == CHECK_RANGE:
        lo, hi = data
        d1, d2 = lo, hi
    else:
        d1, d2 = data & 0xFFFFFFFF, t.mask
    w0 = ((t.kind << 60) | (t.resp << 56) | (t.check << 52) | (t.size << 48)
          | (t.burst << 44) | (t.trans << 40) | (t.gap << 32) | (t.addr & 0xFFFF))
    return [w0, d1, d2]
