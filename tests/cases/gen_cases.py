#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_cases.py
# Generates the kpb_top testbench case files
# ----------------------------------------------------------------------------

import os
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "model"))

from kpb_case import (OP_STORM, BURST_INCR, BURST_INCR4, BURST_WRAP4,  # noqa: E402
                      CHECK_FETCH, CHECK_RANGE, COUNTERS, ID_VALUE, INT_APPLIED, INT_OVERRUN, INT_SWAP,
                      KIND_BUSY, KIND_IDLE, KIND_READ, KIND_WRITE, REG,
                      RESP_ANY, RESP_EITHER, RESP_ERROR, RESP_OKAY, Run,
                      SHADOW, STATUS_APPLY, STATUS_READOUT, STATUS_SMP_RESET,
                      STATUS_SNAPSHOT, TRANS_NONSEQ, TRANS_SEQ, Transfer,
                      bank_addr, counter_addr)
from kpb_model import (ASLEEP_IDLE_SPAN, WINDOW, Config, EpochModel,  # noqa: E402
                       ModelError, win_start)
from kpb_stim import (H_MAX, H_MIN, MODE_GAPS, MODE_IDLE, MODE_SPARSE,  # noqa: E402
                      MODE_VALID, clip, noise, xorshift32)

GENERATOR = "tests/cases/gen_cases.py"
NUM_LAGS = 3
ALL = 0xF


def require(condition, what):
    if not condition:
        raise ModelError("scenario does not reach: " + what)


def drive_range(run, m):
    """Drive cycles whose samples land in window m at the current D."""
    d = run.epoch.applied.delay
    c = run.abs_win_start(m)
    return c + 2 - d - 3, c + WINDOW + 1 - d - 3


def expect_int(run, value, mask=0x7):
    run.read(REG["INT_STATUS"], value, mask)


def noise_words(seed, last):
    """H noise words of one beam for west cycles 0 to last."""
    words = []
    state = seed
    for _ in range(last + 1):
        r_v = xorshift32(state)
        r_h = xorshift32(r_v)
        state = xorshift32(r_h)
        words.append(r_h)
    return words


def h_fourth_moment(words, first, last, amp, dc_h):
    total = 0
    for n in range(first, last + 1):
        h = clip(dc_h + noise(words[n], amp), H_MIN, H_MAX)
        total += h ** 4
    return total


def full_segment_window(run, beam, m, amp, tail=8):
    """Noise of window m on one beam whose H fourth-moment sum has bits 17 to 9 set."""
    # The window ends in zeros to leave no saved carry in the segmented sum
    # at the close, with its second segment all ones.
    first, last = drive_range(run, m)
    words = noise_words(run.stim.seeds[beam], last)
    for level in range(amp, amp // 2, -1):
        for dc_h in range(0, 64):
            for sign in (1, -1):
                total = h_fourth_moment(words, first, last - tail, level, sign * dc_h)
                if (total >> 9) & 0x1FF == 0x1FF:
                    run.stim.set_noise(first, 1 << beam, level, 0, sign * dc_h)
                    run.stim.set_noise(last - tail + 1, 1 << beam, 0)
                    run.stim.set_noise(last + 1, 1 << beam, amp)
                    return total
    raise ModelError("no noise level gives a full segment in window %d" % m)


# ----------------------------------------------------------------------------
# Workload
# ----------------------------------------------------------------------------
def workload():
    run = Run("workload", [0x1234567, 0x2345678, 0x3456789, 0x456789A], NUM_LAGS)
    stim = run.stim
    run.first_reset(20)
    e0 = run.epoch.e0
    stim.set_noise(0, ALL, 40)
    stim.set_valid(e0 + 2, ALL, MODE_VALID)

    run.read(REG["ID"], ID_VALUE)
    run.write(REG["INT_ENABLE"], INT_SWAP | INT_OVERRUN | INT_APPLIED)
    run.configure(delay=255, pre=255, post=96)
    run.apply(run.soon(60))
    expect_int(run, INT_APPLIED)
    run.check_irq(1)
    run.write(REG["INT_STATUS"], INT_APPLIED)
    expect_int(run, 0)
    run.check_irq(0)

    # pulses on all beams and on single beams
    pulses = [(1400, 60, ALL, 420), (2800, 30, 0x1, 380), (5200, 120, 0x4, 300),
              (7300, 20, ALL, 460), (9000, 45, 0x8, 350), (11500, 80, 0x2, 420),
              (14100, 200, ALL, 330), (17900, 35, 0x5, 400), (21000, 60, 0xA, 450),
              (24800, 25, ALL, 390), (28600, 90, 0x1, 310)]
    for start, length, mask, amp in pulses:
        stim.add_pulse(e0 + start, length, mask, amp)

    # the 16-bit sample index wraps at 65536 cycles after reset
    for start in (66100, 68300, 70900):
        stim.add_pulse(e0 + start, 40, ALL if start != 68300 else 0x4, 420)

    # decision latency pulse and latency marker
    dec_pulse = e0 + 19500
    stim.add_pulse(dec_pulse, 40, ALL, 470)
    marker = e0 + 26000
    stim.set_valid(marker, 0x1, MODE_IDLE)
    stim.set_valid(marker + 1, 0x1, MODE_VALID)
    run.figures[0] = marker
    run.figures[1] = dec_pulse
    run.figures[2] = e0 + 2000
    run.figures[3] = 16384

    # constant samples on beam 3 through slot 5, spikes in windows 77 and 127
    first, _ = drive_range(run, 40)
    _, last = drive_range(run, 47)
    stim.set_noise(first, 0x8, 0, 24, -20)
    stim.set_noise(last + 1, 0x8, 40)
    first, last = drive_range(run, 127)
    for k in range(6):
        stim.add_pulse(first + 20 + 40 * k, 1, 0x4, 100)
    first, last = drive_range(run, 77)
    for k in range(5):
        stim.add_pulse(first + 30 + 45 * k, 1, 0x2, 100)

    for m in (12, 60, 100):
        run.snapshot(run.abs_win_start(m) + 180)

    swap = run.swap_cycle(0)
    run.wait_strobe(swap, 40000)
    run.poll(REG["INT_STATUS"], INT_SWAP, INT_SWAP, timeout=80)
    expect_int(run, INT_SWAP)
    run.check_irq(1)
    run.read(REG["STATUS"], 0, STATUS_READOUT | STATUS_APPLY | STATUS_SNAPSHOT | STATUS_SMP_RESET)
    run.write(REG["INT_STATUS"], INT_SWAP)
    run.check_irq(0)
    next_swap = run.swap_cycle(1)
    for beam in range(4):
        run.bank_dump(beam, 0, deadline=next_swap - 40, high_first=(beam == 2))
    run.simulate(swap + 40000)

    result = run.epochs[0].result
    require(5 not in result.banks[(3, 0)], "slot 5 without records on beam 3")
    require(not result.windows[2][127].passed and result.windows[0][127].passed,
            "last window of the integration failing on beam 2 only")
    return run


# ----------------------------------------------------------------------------
# Guards, queue, blank limit, late valid, background step
# ----------------------------------------------------------------------------
def guards():
    run = Run("guards", [0x9E3779B9, 0x7F4A7C15, 0x85EBCA6B, 0xC2B2AE35], NUM_LAGS)
    # Pauses let the tracker learn a pulse, so the cycle at which detection
    # stops moves with the tracker-to-compare lag. Only the lag of the design
    # (BG of the cycle before S16) is accepted in this run.
    run.bg_lags = (2,)
    stim = run.stim
    run.first_reset(30)
    e0 = run.epoch.e0
    stim.set_noise(0, ALL, 40)
    stim.set_valid(e0 + 2, ALL, MODE_VALID)
    run.write(REG["INT_ENABLE"], 0)

    # pre-guard at D - 8, post-guard 255, merging runs
    run.configure(delay=100, pre=92, post=255, blank_max=0)
    run.apply(run.soon(60))
    w = run.abs_win_start
    stim.add_pulse(w(3) + 40, 30, ALL, 400)
    stim.add_pulse(w(5) + 10, 20, 0x2, 380)
    stim.add_pulse(w(5) + 150, 25, 0x4, 420)
    run.snapshot(w(8) + 180)

    # pre-guard above D - 8 is clamped
    run.configure(pre=200, post=40)
    run.apply(w(9) + 145)
    stim.add_pulse(w(11) + 100, 40, ALL, 400)
    stim.add_pulse(w(12) + 60, 10, 0x8, 450)

    # queue overflow with eight separate runs inside one read delay
    run.configure(delay=255, pre=0, post=8)
    run.apply(w(14) + 145)
    for k in range(8):
        stim.add_pulse(w(17) + 20 + 30 * k, 2, ALL, 450)
    run.snapshot(w(17) + 180)

    # PRE raised between two runs, so that the second interval starts before
    # the first one and the queued interval grows at both ends
    run.configure(pre=10, post=100)
    run.apply(w(19) + 40)
    stim.add_pulse(w(20) + 150, 4, ALL, 450)
    run.configure(pre=247)
    run.apply(w(20) + 100)
    stim.add_pulse(w(21) + 60, 4, ALL, 450)

    # blank limit with pauses on a long pulse
    run.configure(delay=60, pre=52, post=100, blank_max=100, pause=4)
    run.apply(w(22) + 145)
    stim.add_pulse(w(25) + 30, 400, ALL, 160)
    run.snapshot(w(29) + 180)

    # silent valid samples drive BG to 0, noise then blanks until pauses teach BG
    run.configure(pause=64, blank_max=300)
    run.apply(w(30) + 145)
    stim.set_noise(w(32), ALL, 0)
    stim.set_noise(w(36) + 17, ALL, 40)
    run.snapshot(w(41) + 180)

    # standby, then wake into a background nine times stronger
    stim.set_valid(w(42) + 100, ALL, MODE_IDLE)
    stim.set_noise(w(42) + 100, ALL, 0)
    stim.set_valid(w(50) + 190, ALL, MODE_VALID)
    stim.set_noise(w(50) + 190, ALL, 120)
    run.snapshot(w(56) + 180)

    # sample reset alone at its shortest, then valid samples long after it
    reset_at = w(57) + 100
    run.smp_reset(reset_at, reset_at + 11, background=True)
    stim.set_valid(reset_at, ALL, MODE_IDLE)
    stim.set_noise(reset_at, ALL, 40)
    late = run.abs_win_start(11) + 200
    stim.set_valid(late, ALL, MODE_VALID)
    stim.add_pulse(run.abs_win_start(15) + 50, 30, ALL, 400)
    run.wait_resets()
    run.read(REG["DELAY"], 60)
    run.snapshot(run.abs_win_start(17) + 180)

    # Single-cycle runs load the queue without a following extend, four in
    # a row so that every slot takes one.
    w = run.abs_win_start
    run.configure(delay=250, pre=0, combine=0x2F)
    run.apply(w(19) + 40)
    singles = [single_cycle_comb(run, w(m) + 20, run.epoch) for m in (21, 23, 25, 27)]

    # A single-cycle run after POST drops by one less than its distance to
    # the last run ends exactly one sample past the queued end. Two trials
    # give that end both parities.
    for m, post in ((30, 100), (33, 101)):
        run.configure(post=post)
        run.apply(w(m - 2) + 40)
        run.stim.add_pulse(w(m) - 60, 10, 0x3, 400)
        single = single_cycle_comb(run, w(m) + 20, run.epoch)
        previous = comb_runs(run, w(m) - 80, w(m) + 10, run.epoch)
        require(len(previous) == 1, "one detection run ahead of window %d" % m)
        gap = single - (previous[0][0] + previous[0][1] - 1)
        run.configure(post=post - (gap - 1))
        run.apply(w(m - 1) + 40)
        singles.append(single)

    # POST lowered by more than the length of a run that starts at W + 1, the
    # last cycle of the old POST. The run is pushed and then extended with a
    # lower candidate end, and its interval must keep the end of its first
    # detection.
    run.configure(post=200)
    run.apply(w(35) + 40)
    run.configure(post=40)
    lowered = run.apply(w(37) + 40)
    lowered_run = comb_at(run, lowered + 1, 0x3, 400, 6)

    # A single-cycle run at W + 2, the first cycle of a lowered POST, that
    # reaches back into a queued interval and ends past it. Its end must be
    # taken even though the candidate end fell in the cycle before the run.
    run.configure(pre=100, post=60)
    run.apply(w(40) + 40)
    queued = single_cycle_comb(run, w(42) + 150, run.epoch)
    run.configure(post=20)
    reduced = run.apply(w(42) + 40)
    # A trial placement gives the detection latency, and its pulses are
    # then moved so that the run falls at W + 2.
    probe = single_cycle_comb(run, reduced - 40, run.epoch)
    run.stim.pulses[-2:] = []
    reach = single_cycle_comb(run, reduced - 40 + (reduced + 2 - probe), run.epoch)
    require(reach == reduced + 2, "single-cycle run at W + 2")
    run.simulate(w(46))

    later = run.epoch.result
    require(all(later.det_comb.count(c - run.epoch.e0) == 1 for c in singles), "single-cycle runs")
    pushed = [t + run.epoch.e0 for t in later.det_comb if w(21) <= t + run.epoch.e0 < w(28)]
    require(pushed == singles[:4], "four single-cycle runs with no other run between them")

    require(lowered_run[1] < 200 - 40, "run shorter than the drop of POST")
    first_end = lowered_run[0] - run.epoch.e0 - 4 + 200
    require(any(t == first_end + run.epoch.applied.delay + 1 for t in later.blank_events[0]),
            "last sample of the first detection's interval blanked")

    require(reach - 100 < queued + 60 < reach + 20, "run at W + 2 merges and ends past the queued end")
    reach_end = reach - run.epoch.e0 - 4 + 20
    require(any(t == reach_end + run.epoch.applied.delay + 1 for t in later.blank_events[0]),
            "last sample of the interval of the run at W + 2 blanked")

    result = run.epochs[0].result
    require(all(len(result.merges[b]) >= 4 for b in range(4)), "full-queue merges")
    require(result.queue_peak[0] == 4, "four queued intervals")
    require(len(result.pause_events[0]) >= 6, "blank limit pauses")
    return run


# ----------------------------------------------------------------------------
# Kurtosis test and release rule
# ----------------------------------------------------------------------------
def spoil(run, m, mask=ALL):
    """Constant samples through window m, so that it fails under any bounds."""
    first, last = drive_range(run, m)
    run.stim.set_noise(first, mask, 0, 20, -20)
    run.stim.set_noise(last + 1, mask, 40)


def kurtosis():
    run = Run("kurtosis", [0x51ED270B, 0x2545F491, 0x6C8E9CF5, 0x3C6EF372], NUM_LAGS)
    stim = run.stim
    run.first_reset(25)
    e0 = run.epoch.e0
    w = run.abs_win_start
    stim.set_noise(0, ALL, 40)
    stim.set_valid(e0 + 2, ALL, MODE_VALID)
    run.configure(delay=100)
    run.apply(run.soon(50))

    # constant windows on beam 0, sparse valid on beam 2, spikes on beam 3
    first, _ = drive_range(run, 4)
    _, last = drive_range(run, 5)
    stim.set_noise(first, 0x1, 0, 23, -23)
    stim.set_noise(last + 1, 0x1, 40)
    first, _ = drive_range(run, 4)
    _, last = drive_range(run, 9)
    stim.set_valid(first, 0x4, MODE_SPARSE)
    stim.set_valid(last + 1, 0x4, MODE_VALID)
    for m in (6, 10):
        first, _ = drive_range(run, m)
        for k in range(5):
            stim.add_pulse(first + 25 + 47 * k, 1, 0x8, 110)

    # saturation on beam 1, noise raised in steps the tracker can follow
    amp = 40
    step_at = drive_range(run, 3)[0]
    while amp < 1000:
        amp = min(int(amp * 1.4), 1000)
        step_at += 256
        stim.set_noise(step_at, 0x2, amp)
    stim.set_noise(step_at + 700, 0x2, 40)
    run.snapshot(w(11) + 180)

    # N_MIN above the sparse count
    spoil(run, 14)
    run.configure(n_min=200)
    run.apply(w(14) + 145)
    first, _ = drive_range(run, 16)
    _, last = drive_range(run, 18)
    stim.set_valid(first, 0x4, MODE_SPARSE)
    stim.set_valid(last + 1, 0x4, MODE_VALID)
    run.snapshot(w(21) + 180)

    # narrow bounds around the Gaussian value
    spoil(run, 22)
    run.configure(n_min=128, k_lo=11059, k_hi=12288)
    run.apply(w(22) + 145)
    run.snapshot(w(33) + 180)

    # least A above small-signal windows
    spoil(run, 34)
    run.configure(k_lo=8192, k_hi=16384, a_min=65535, combine=0x1E)
    run.apply(w(34) + 145)
    first, _ = drive_range(run, 36)
    _, last = drive_range(run, 39)
    stim.set_noise(first, 0x1, 1)
    stim.set_noise(last + 1, 0x1, 40)
    run.snapshot(w(41) + 180)

    # N_MIN of 256 against rare gaps, and A_MIN of 0
    spoil(run, 42)
    run.configure(a_min=0, n_min=256, combine=0x1F)
    run.apply(w(42) + 145)
    first, _ = drive_range(run, 44)
    _, last = drive_range(run, 47)
    stim.set_valid(first, 0x8, MODE_GAPS)
    stim.set_valid(last + 1, 0x8, MODE_VALID)
    run.snapshot(w(49) + 180)

    # empty bounds, then the widest
    spoil(run, 50)
    run.configure(n_min=0, k_lo=20000, k_hi=10000)
    run.apply(w(50) + 145)
    spoil(run, 54)
    run.configure(k_lo=0, k_hi=65535)
    run.apply(w(54) + 145)
    run.snapshot(w(59) + 180)

    # Full-scale samples under the widest bounds fill slot 8. Every 32 cycles
    # the noise rises by 4 % and then the offset by 15, slow enough for the
    # tracker, until V and H reach both clip limits. Window 69 of beam 3
    # ends in zeros after a tuned H.
    ramp = drive_range(run, 58)[0]
    for k in range(48):
        stim.set_noise(ramp + 32 * k, ALL, round(40 * 6.4 ** (k / 47)))
    ramp = drive_range(run, 64)[0]
    for k in range(20):
        dc = 15 * (k + 1)
        stim.set_noise(ramp + 32 * k, ALL, 256, dc, -dc)
    stim.set_noise(drive_range(run, 67)[0], ALL, 256, -300, 300)
    stim.set_noise(drive_range(run, 68)[0], ALL, 256)
    stim.set_noise(drive_range(run, 72)[0], ALL, 40)
    full_segment = full_segment_window(run, 3, 69, 256)

    # rare gaps on beam 2 through slot 7, released with N_valid below 256
    first, _ = drive_range(run, 56)
    _, last = drive_range(run, 62)
    stim.set_valid(first, 0x4, MODE_GAPS)
    stim.set_valid(last + 1, 0x4, MODE_VALID)
    run.wait_smp(w(73) + 210)
    for beam in range(4):
        run.bank_dump(beam, 0, first=8 * 16, count=16)
    run.bank_dump(2, 0, first=7 * 16, count=16)

    # Small-signal windows put A between 2^14 and 2^19 over the four beams,
    # with A_MIN swept across the two lowest. No beam is combined, because
    # the tracker's BG falls to a few units and detection would be decided
    # by the BG lag.
    spoil(run, 88)
    run.configure(n_min=0, k_lo=0, k_hi=32768, a_min=0, combine=0x10)
    run.apply(w(88) + 145)
    for m in (95, 101, 107):
        spoil(run, m)
    for m in (88, 95, 101, 107):
        first = drive_range(run, m + 1)[0]
        for beam, amp in enumerate((1, 2, 3, 4)):
            stim.set_noise(first, 1 << beam, amp)
    for m, a_min in ((95, 16384), (101, 65535), (107, 24000)):
        run.snapshot(w(m - 1) + 180)
        run.configure(a_min=a_min)
        run.apply(w(m) + 145)

    # Samples of +16 and -16 in turn, without noise, give windows with
    # kurtosis 1.0 whose C is 2^34, so only its middle limbs are set.
    first = drive_range(run, 113)[0]
    stim.set_noise(first, ALL, 0)
    stim.add_pulse(first, 4 * 256, ALL, 16)
    stim.set_noise(first + 4 * 256, ALL, 40)
    run.snapshot(w(113) + 180)
    run.snapshot(w(119) + 180)

    run.simulate(w(121))

    result = run.epochs[0].result
    require(all(result.windows[b][m].released for b in range(4) for m in range(64, 72)),
            "full-scale windows released into slot 8")
    require(result.windows[3][69].words[8] == full_segment, "tuned window unblanked")
    gapped = [result.windows[2][m] for m in range(57, 62)]
    require(sum(1 for x in gapped if x.released and x.n_valid < 256) >= 3,
            "gapped windows released with N_valid below 256")
    small = [result.windows[b][m] for b in range(4) for m in range(90, 112)]
    require(any(x.passed for x in small) and any(not x.passed for x in small),
            "small-signal windows both pass and fail")
    require(all(result.windows[b][m].released for b in range(4) for m in range(115, 117)),
            "windows of alternating samples released")
    return run


# ----------------------------------------------------------------------------
# Resets of either domain, alone and together, inside every handshake
# ----------------------------------------------------------------------------
def read_defaults(run):
    run.read_shadows()
    run.read(REG["INT_ENABLE"], 0)
    expect_int(run, 0)


def read_zero_counters(run):
    for beam in range(4):
        for name in COUNTERS:
            run.read(counter_addr(beam, name), 0)


def resets():
    run = Run("resets", [0xA5A5A5A5, 0x5A5A5A5B, 0x12345679, 0x87654321], NUM_LAGS)
    stim = run.stim
    run.first_reset(20)
    e0 = run.epoch.e0
    stim.set_noise(0, ALL, 40)
    stim.set_valid(e0 + 1, ALL, MODE_VALID)
    pulses = [e0 + 900 + 997 * k for k in range(40)]
    for k, start in enumerate(pulses):
        stim.add_pulse(start, 20 + 7 * (k % 5), [ALL, 0x1, 0x6, 0x8][k % 4], 400)
    unwritten = bank_addr(2, 255, 0)

    # hresetn alone, with a shadow write that was never applied
    run.snapshot(run.soon(180))
    run.write_reg("THRESH", 70)
    run.write(REG["INT_ENABLE"], 7)
    run.wait_smp(run.soon(30))
    run.h_reset(4, delay_ps=3300)
    run.read(REG["ID"], ID_VALUE)
    read_defaults(run)
    read_zero_counters(run)

    # hresetn through each phase of an apply, a snapshot and a bank read
    run.wait_smp(run.soon(20))
    for k in range(12):
        run.h_reset(4, delay_ps=1000 + 13000 * k, background=True)
        run.write(REG["APPLY"], 1, RESP_ANY)
        run.wait_resets()
        run.poll(REG["STATUS"], STATUS_APPLY | STATUS_SNAPSHOT, 0)
        expect_int(run, 0)
    run.snapshot(run.soon(180))
    for k in range(10):
        run.h_reset(4, delay_ps=1000 + 17000 * k, background=True)
        run.write(REG["SNAPSHOT"], 1, RESP_ANY)
        run.wait_resets()
        run.poll(REG["STATUS"], STATUS_SNAPSHOT, 0)
    read_zero_counters(run)
    for k in range(10):
        run.h_reset(4, delay_ps=1000 + 17000 * k, background=True)
        run.read(unwritten, 0, resp=RESP_ANY)
        run.wait_resets()
        run.read(unwritten, 0)
    run.read(REG["ID"], ID_VALUE)

    # sample reset alone, long enough to access the block while it lasts
    taken = run.soon(180)
    run.snapshot(taken)
    epoch = run.epoch
    start = run.soon(60)
    run.smp_reset(start, start + 300, background=True)
    run.wait_smp(start + 30)
    run.read(REG["STATUS"], STATUS_SMP_RESET, STATUS_SMP_RESET | STATUS_APPLY | STATUS_SNAPSHOT)
    run.write(REG["APPLY"], 1, RESP_ERROR)
    run.write(REG["SNAPSHOT"], 1, RESP_ERROR)
    run.read(unwritten, 0, resp=RESP_ERROR)
    run.read(bank_addr(0, 3, 1), 0, resp=RESP_ERROR)
    run.read_counters(epoch, taken - epoch.e0)
    run.write_reg("POST", 90)
    run.read(REG["POST"], 90)
    run.wait_resets()
    run.read(unwritten, 0, resp=RESP_EITHER)
    run.wait_hclk(5)
    run.read(unwritten, 0)
    run.read(REG["STATUS"], 0, STATUS_SMP_RESET)

    # Sample reset at its shortest through each phase of an apply, a snapshot
    # and a bank read. The applied configuration returns to reset values and
    # the shadows stay.
    for k in range(6):
        at = run.soon(40 + 2 * k)
        run.wait_smp(at)
        run.smp_reset(at + 4 + 3 * k, at + 15 + 3 * k, background=True)
        run.write(REG["APPLY"], 1, RESP_EITHER)
        run.wait_resets()
        run.poll(REG["STATUS"], STATUS_APPLY | STATUS_SMP_RESET, 0)
        run.read(REG["POST"], 90)
    for k in range(4):
        at = run.soon(100)
        run.wait_smp(at)
        run.smp_reset(at + 4 + 4 * k, at + 15 + 4 * k, background=True)
        run.write(REG["SNAPSHOT"], 1, RESP_EITHER)
        run.wait_resets()
        run.poll(REG["STATUS"], STATUS_SNAPSHOT | STATUS_SMP_RESET, 0)
    for k in range(4):
        at = run.soon(100)
        run.wait_smp(at)
        run.smp_reset(at + 4 + 4 * k, at + 15 + 4 * k, background=True)
        run.read(unwritten, 0, resp=RESP_EITHER)
        run.wait_resets()
    run.wait_hclk(5)
    run.read(unwritten, 0)

    # both domains together at their shortest
    at = run.soon(77)
    run.wait_smp(at - 6)
    run.smp_reset(at, at + 11, background=True)
    run.h_reset(4, delay_ps=5000)
    run.wait_resets()
    run.read(REG["ID"], ID_VALUE)
    read_defaults(run)
    run.snapshot(run.soon(180))

    # hresetn cuts an apply of a new configuration. The sample domain must
    # keep the old one or take the whole new one.
    # The change of D must find no interval queued, so the apply goes to a
    # window that starts well clear of the pulses.
    run.configure(delay=200, pre=100, post=30, thresh=48, blank_max=250, pause=10)
    at = run.soon(40)
    while any(at + WINDOW - 40 - 600 < p < at + WINDOW for p in pulses):
        at += WINDOW
    change = run.torn_apply(at, delay_ps=41000)
    for k in range(3):
        stim.add_pulse(change + 500 + 300 * k, 60, ALL, 300)
    run.wait_smp(change + 1500)
    run.simulate(change + 1520)
    return run


# ----------------------------------------------------------------------------
# AHB-Lite registers, responses, bursts, waits and interrupts
# ----------------------------------------------------------------------------
UNMAPPED = (0x0018, 0x001C, 0x0058, 0x00FC, 0x0140, 0x01FC, 0x0200, 0x1000, 0x1FFC, 0x4000, 0xFFFC)
READ_ONLY = (REG["ID"], REG["STATUS"], 0x0100, 0x0114, 0x0128, 0x013C, 0x2000, 0x2804, 0x3FFC)


def rd(addr, expect=None, mask=0xFFFFFFFF, resp=RESP_OKAY, size=2, burst=0, trans=TRANS_NONSEQ, gap=0,
       check=0):
    if expect is None:
        expect, mask = 0, 0
    return Transfer(KIND_READ, addr, expect, mask, resp, size, burst, trans, gap, check)


def wr(addr, data, resp=RESP_OKAY, size=2, burst=0, trans=TRANS_NONSEQ, gap=0):
    return Transfer(KIND_WRITE, addr, data, 0, resp, size, burst, trans, gap)


def ahb():
    run = Run("ahb", [0x0BADF00D, 0x1BADB002, 0x2FEEDFACE & 0xFFFFFFFF, 0x3C0FFEE], NUM_LAGS)
    stim = run.stim
    run.first_reset(18)
    e0 = run.epoch.e0
    w = run.abs_win_start
    stim.set_noise(0, ALL, 40)
    stim.set_valid(e0 + 3, ALL, MODE_VALID)

    # reset values
    run.read(REG["ID"], ID_VALUE)
    run.read(REG["STATUS"], 0, 0xF)
    run.read(REG["APPLY"], 0)
    run.read(REG["SNAPSHOT"], 0)
    read_defaults(run)
    read_zero_counters(run)
    run.read(bank_addr(1, 17, 0), 0)
    run.read(bank_addr(1, 17, 1), 0)

    # reads of every size return the whole word
    run.seq([rd(REG["ID"], ID_VALUE, size=0), rd(0x0003, ID_VALUE, size=0),
             rd(0x0002, ID_VALUE, size=1), rd(REG["DELAY"], 250, size=1)])

    # every writable register with its unused bits set
    patterns = {"DELAY": 0xFFFFFF80, "PRE": 0xFFFFFF5A, "POST": 0x12345677, "THRESH": 0xFFFFFFC3,
                "ALPHA": 0xFFFFFFF5, "SEED": 0xFFFF1234, "BLANK_MAX": 0xFFFFFABC, "PAUSE": 0x800000FE,
                "K_LO": 0xFFFF0000, "K_HI": 0x0001FFFF, "A_MIN": 0xFFFF8001, "N_MIN": 0xFFFF0100,
                "SLOT_WINDOWS": 0xFFFFFF09, "COMBINE": 0xFFFFFFB5}
    for name, value in patterns.items():
        run.write_reg(name, value)
    run.write(REG["INT_ENABLE"], 0xFFFFFFF8)
    run.read(REG["INT_ENABLE"], 0)
    run.read_shadows()

    # range limits, and writes that are out of range or narrow have no effect
    for name, value in (("DELAY", 15), ("DELAY", 0x10F), ("DELAY", 0), ("DELAY", 16), ("DELAY", 255),
                        ("ALPHA", 0), ("ALPHA", 13), ("ALPHA", 15), ("ALPHA", 0x11), ("ALPHA", 1),
                        ("ALPHA", 12), ("N_MIN", 257), ("N_MIN", 511), ("N_MIN", 0),
                        ("SLOT_WINDOWS", 7), ("SLOT_WINDOWS", 0), ("SLOT_WINDOWS", 255),
                        ("SLOT_WINDOWS", 8), ("SEED", 0), ("BLANK_MAX", 0), ("PAUSE", 0)):
        run.write_reg(name, value)
        run.read(REG[name], run.reg_value(name))
    for name in ("PRE", "COMBINE"):
        run.write_reg(name, 0x11, size=0)
        run.write_reg(name, 0x22, size=1)
        run.read(REG[name], run.reg_value(name))
    run.write(REG["INT_ENABLE"], 1, RESP_ERROR, size=0)
    run.write(REG["APPLY"], 1, RESP_ERROR, size=1)

    # unmapped and read-only addresses
    for addr in UNMAPPED:
        run.read(addr, resp=RESP_ERROR)
        run.write(addr, 0xFFFFFFFF, RESP_ERROR)
    for addr in READ_ONLY:
        run.write(addr, 0x5A5A5A5A, RESP_ERROR)
    run.read(REG["ID"], ID_VALUE)
    # Until the first swap the readout bank is the active one, and records
    # land in its first slot after a few windows. Slot 15 stays unwritten for
    # the whole of this part, whatever the bus latency of the reads above.
    run.read(bank_addr(0, 15 * 16, 0), 0)

    # back to the reset values, written as one burst where they are adjacent
    defaults = Config()
    run.seq([wr(REG["DELAY"], 100, burst=BURST_INCR4),
             wr(REG["PRE"], defaults.pre, burst=BURST_INCR4, trans=TRANS_SEQ),
             wr(REG["POST"], defaults.post, burst=BURST_INCR4, trans=TRANS_SEQ),
             wr(REG["THRESH"], defaults.thresh, burst=BURST_INCR4, trans=TRANS_SEQ)])
    for name in SHADOW:
        if name not in ("DELAY", "PRE", "POST", "THRESH"):
            run.write_reg(name, getattr(defaults, SHADOW[name][0]))
    run.shadow = defaults.copy(delay=100)

    # INCR4 and WRAP4 reads, INCR with BUSY beats, an ERROR beat
    run.seq([rd(0x0020, 100, burst=BURST_INCR4), rd(0x0024, 64, burst=BURST_INCR4, trans=TRANS_SEQ),
             rd(0x0028, 128, burst=BURST_INCR4, trans=TRANS_SEQ), rd(0x002C, 64, burst=BURST_INCR4, trans=TRANS_SEQ)])
    run.seq([rd(0x0028, 128, burst=BURST_WRAP4), rd(0x002C, 64, burst=BURST_WRAP4, trans=TRANS_SEQ),
             rd(0x0020, 100, burst=BURST_WRAP4, trans=TRANS_SEQ), rd(0x0024, 64, burst=BURST_WRAP4, trans=TRANS_SEQ)])
    run.seq([rd(0x0030, 6, burst=BURST_INCR),
             Transfer(KIND_BUSY, 0x0034, burst=BURST_INCR, trans=1),
             rd(0x0034, 0x400, burst=BURST_INCR, trans=TRANS_SEQ),
             Transfer(KIND_BUSY, 0x0038, burst=BURST_INCR, trans=1),
             Transfer(KIND_BUSY, 0x0038, burst=BURST_INCR, trans=1),
             rd(0x0038, 1024, burst=BURST_INCR, trans=TRANS_SEQ)])
    run.seq([rd(0x0050, 8, burst=BURST_INCR4), rd(0x0054, 0x1F, burst=BURST_INCR4, trans=TRANS_SEQ),
             rd(0x0058, resp=RESP_ERROR, burst=BURST_INCR4, trans=TRANS_SEQ),
             rd(0x005C, resp=RESP_ERROR, burst=BURST_INCR4, trans=TRANS_SEQ)])
    run.seq([Transfer(KIND_IDLE, 0x0000), rd(REG["ID"], ID_VALUE), Transfer(KIND_IDLE, 0x0010),
             Transfer(KIND_IDLE, 0x0014), wr(REG["PAUSE"], 33), rd(REG["PAUSE"], 33),
             wr(REG["PAUSE"], 64), rd(REG["PAUSE"], 64), Transfer(KIND_IDLE, 0x0020, gap=2)])

    # interrupt set, enable and clear, no clear on zero
    run.write(REG["INT_ENABLE"], INT_APPLIED)
    run.apply(w(8) + 30)
    expect_int(run, INT_APPLIED)
    run.check_irq(1)
    run.write(REG["INT_STATUS"], INT_SWAP | INT_OVERRUN)
    expect_int(run, INT_APPLIED)
    run.write(REG["INT_ENABLE"], INT_SWAP)
    run.check_irq(0)
    run.write(REG["INT_ENABLE"], INT_APPLIED)
    run.check_irq(1)
    run.write(REG["INT_STATUS"], INT_APPLIED)
    expect_int(run, 0)
    run.check_irq(0)

    # a clear in the cycle of a new APPLIED event loses to the event
    run.wait_smp(w(10) + 20)
    run.write(REG["APPLY"], 1)
    run.op(OP_STORM, 48, payload=[(REG["INT_STATUS"] << 32) | INT_APPLIED, 1])
    expect_int(run, 0)

    # Apply while an apply is in flight, and shadow writes in each cycle of
    # the handshake. The copy must hold the old value.
    run.wait_smp(w(11) + 20)
    run.seq([wr(REG["APPLY"], 1), wr(REG["APPLY"], 1)])
    run.poll(REG["STATUS"], STATUS_APPLY, 0, deadline=w(12) - 12)
    for g in range(14):
        at = w(12 + g) + 30
        run.wait_smp(at, slack=30)
        run.seq([wr(REG["APPLY"], 1), wr(REG["DELAY"], 200, gap=g)])
        run.read(REG["DELAY"], 200)
        run.poll(REG["STATUS"], STATUS_APPLY, 0, deadline=w(13 + g) - 12)
        run.write(REG["DELAY"], 100)
    run.write(REG["INT_STATUS"], 7)

    # pulses for the counters, then a snapshot
    stim.add_pulse(w(27) + 70, 40, 0x3, 400)
    stim.add_pulse(w(29) + 10, 15, 0x8, 420)
    run.snapshot(w(31) + 180)
    run.read(REG["STATUS"], 0, 0xF)

    # Before the first swap bank 0 is both the readout and the active bank.
    # Slots whose windows are all decided no longer change and are read here,
    # with waits inside pipelined pairs, the high half first and another beam
    # between.
    bw = run.bank_word
    run.seq([rd(bank_addr(3, 40, 0), bw(3, 0, 40, 0)), rd(bank_addr(3, 40, 1), bw(3, 0, 40, 1)),
             rd(bank_addr(2, 40, 1), bw(2, 0, 40, 1)), rd(bank_addr(2, 41, 0), bw(2, 0, 41, 0), size=0),
             rd(REG["ID"], ID_VALUE), rd(bank_addr(2, 41, 1), bw(2, 0, 41, 1)),
             rd(bank_addr(1, 16, 1), bw(1, 0, 16, 1)), rd(bank_addr(1, 16, 0), bw(1, 0, 16, 0)),
             rd(bank_addr(0, 36, 0), bw(0, 0, 36, 0)), rd(bank_addr(0, 36, 1), bw(0, 0, 36, 1))])
    run.snapshot(w(33) + 180)
    run.simulate(w(34))
    return run


# ----------------------------------------------------------------------------
# Standby, wake-up, swaps without traffic
# ----------------------------------------------------------------------------
def comb_runs(run, first, last, epoch=None):
    """det_comb runs of one epoch between absolute cycles first and last."""
    west = run.stim.render(last + 8)
    epoch = epoch or run.epochs[0]
    model = EpochModel(west, epoch.e0, last, epoch.changes, run.num_lags, bg_lags=run.bg_lags)
    result = model.run()
    runs = []
    prev = None
    for t in result.det_comb:
        cycle = epoch.e0 + t
        if cycle < first:
            continue
        if prev is not None and cycle == prev + 1:
            runs[-1][1] += 1
        else:
            runs.append([cycle, 1])
        prev = cycle
    return runs


def single_cycle_comb(run, start, epoch=None):
    """Two strong pulses whose det_out overlap for one cycle (COMBINE.MIN = 2)."""
    length = 10
    run.stim.add_pulse(start, length, 0x1, 400)
    run.stim.add_pulse(start + length + 14, 10, 0x2, 400)
    runs = comb_runs(run, start - 20, start + 400, epoch)
    if runs != [[runs[0][0], 1]] if runs else True:
        raise ModelError("single-cycle det_comb not formed: %s" % runs)
    return runs[0][0]


def comb_at(run, cycle, mask, amp, length):
    """A pulse placed so that its det_comb run starts exactly at cycle."""
    start = cycle - 20
    for _ in range(6):
        run.stim.add_pulse(start, length, mask, amp)
        runs = comb_runs(run, cycle - 60, cycle + 300, run.epoch)
        if len(runs) == 1 and runs[0][0] == cycle and runs[0][1] > 1:
            return runs[0]
        run.stim.pulses.pop()
        if not runs:
            break
        start += cycle - runs[0][0]
    raise ModelError("no det_comb run found at %d" % cycle)


def isolated_samples(run, beam, cycles, dc_v, dc_h):
    """Valid samples in the given west cycles of one sleeping beam, probed at the east port."""
    stim = run.stim
    mask = 1 << beam
    stim.set_noise(cycles[0], mask, 40, dc_v, dc_h)
    stim.set_noise(cycles[-1] + 1, mask, 0)
    for n in cycles:
        stim.set_valid(n, mask, MODE_VALID)
        stim.set_valid(n + 1, mask, MODE_IDLE)
    latency = run.epoch.applied.delay + 4
    for n in range(cycles[0] - 1, cycles[-1] + 2):
        run.probe_east(beam, n + latency)
    return (beam, cycles)


def require_isolated(run, beam, cycles):
    """Samples that reach a closed root gate and leave the beam idle for two windows."""
    epoch = run.epochs[0]
    valid = run.west[beam][2]
    latency = epoch.applied.delay + 4
    idle_before = range(cycles[0] - ASLEEP_IDLE_SPAN - WINDOW, cycles[0])
    idle_after = range(cycles[-1] + 1, cycles[-1] + latency + 2 * WINDOW)
    require(not any(valid[n] for n in idle_before), "beam %d asleep before its isolated samples" % beam)
    require(not any(valid[n] for n in idle_after), "beam %d idle after its isolated samples" % beam)
    require([n for n in range(cycles[0], cycles[-1] + 1) if valid[n]] == cycles,
            "isolated samples of beam %d" % beam)

    # no det_comb may open the gate or blank the samples
    first = idle_before[0] - epoch.e0 - ASLEEP_IDLE_SPAN
    last = idle_after[-1] - epoch.e0
    require(not any(first <= t <= last for t in epoch.result.det_comb),
            "no det_comb around the isolated samples of beam %d" % beam)
    out_v, out_h, out_valid, out_blank = epoch.result.read_side[beam]
    for n in cycles:
        t = n + latency - epoch.e0 - 1
        require(out_valid[t] and not out_blank[t] and (out_v[t] or out_h[t]),
                "isolated sample of beam %d at the east port unblanked" % beam)


def standby():
    run = Run("standby", [0x6A09E667, 0xBB67AE85, 0x3C6EF372, 0xA54FF53A], NUM_LAGS)
    stim = run.stim
    run.first_reset(21)
    e0 = run.epoch.e0
    w = run.abs_win_start
    stim.set_noise(0, ALL, 40)
    stim.set_valid(e0 + 2, ALL, MODE_VALID)
    run.write(REG["INT_ENABLE"], INT_SWAP | INT_OVERRUN)
    run.configure(combine=0x2F)
    run.apply(w(1) + 40)
    run.write(REG["INT_STATUS"], INT_APPLIED)

    # beams 1, 2 and 3 idle for 4, 6 and 8 windows, each back late in a window
    for beam, windows in ((1, 4), (2, 6), (3, 8)):
        stop = drive_range(run, 8)[0] + 13 * beam
        stim.set_valid(stop, 1 << beam, MODE_IDLE)
        stim.set_valid(w(8 + windows) + 200, 1 << beam, MODE_VALID)

    # pulses on beams 0 and 1 wake the sleeping beams through det_comb, the
    # second one for a single cycle while beam 3 sleeps
    stim.add_pulse(w(13) + 60, 30, 0x3, 400)
    single = single_cycle_comb(run, w(15) + 20)
    run.snapshot(w(21) + 180)

    # everything idle across two swaps
    quiet = drive_range(run, 24)[0] + 50
    stim.set_valid(quiet, ALL, MODE_IDLE)
    stim.set_noise(quiet, ALL, 0)

    # A lone valid sample on beam 1, and two with one invalid cycle between
    # them on beam 2, reach root gates that have long been closed. Each must
    # leave the east port after the steady-state latency.
    isolated = [isolated_samples(run, 1, [w(36) + 100], 90, -60),
                isolated_samples(run, 2, [w(44) + 180, w(44) + 182], -75, 110)]
    swap1 = run.swap_cycle(0)
    run.wait_strobe(swap1, swap1 - run.rel(0) + 1000)
    run.poll(REG["INT_STATUS"], INT_SWAP, INT_SWAP, timeout=80)
    expect_int(run, INT_SWAP)
    run.check_irq(1)
    run.read(REG["STATUS"], 0, STATUS_READOUT)
    for beam in range(4):
        run.bank_dump(beam, 0, first=0, count=64, high_first=(beam == 1))
    run.snapshot(run.soon(180))

    swap2 = run.swap_cycle(1)
    run.wait_strobe(swap2, 40000)
    run.poll(REG["INT_STATUS"], INT_OVERRUN, INT_OVERRUN, timeout=80)
    expect_int(run, INT_SWAP | INT_OVERRUN)
    run.check_irq(1)
    run.read(REG["STATUS"], STATUS_READOUT, STATUS_READOUT)
    run.write(REG["INT_STATUS"], INT_SWAP)
    expect_int(run, INT_OVERRUN)
    run.check_irq(1)
    run.write(REG["INT_STATUS"], INT_OVERRUN)
    expect_int(run, 0)
    run.check_irq(0)
    for beam in range(4):
        run.bank_dump(beam, 1, first=32 * beam, count=32)

    # back from standby, first samples on the steady-state path
    back = run.soon(77)
    stim.set_noise(back, ALL, 40)
    stim.set_valid(back, ALL, MODE_VALID)
    last = run.window_at(back) + 8
    run.snapshot(w(last) + 180)

    # Integration 2 uses bank 0 again. Its slots 0 to 2 still hold the words
    # of integration 0 in the SRAM, but their written bits are clear.
    quiet = drive_range(run, last + 1)[0] + 40
    stim.set_valid(quiet, ALL, MODE_IDLE)
    stim.set_noise(quiet, ALL, 0)
    # hresetn while the swap event crosses. The event is lost and the banks
    # still swap.
    swap3 = run.swap_cycle(2)
    run.wait_strobe(swap3, swap3 - int(run.clock) + 1000)
    run.h_reset(4, delay_ps=2000)
    run.read(REG["ID"], ID_VALUE)
    run.wait_hclk(20)
    expect_int(run, 0)
    run.check_irq(0)
    run.read(REG["STATUS"], 0, STATUS_READOUT)
    for beam in range(4):
        run.bank_dump(beam, 2, first=0, count=96)

    # sample reset in the cycle of the fourth strobe, which must fall with
    # the reset and not at the next edge
    swap4 = run.swap_cycle(3)
    run.smp_reset(swap4, swap4 + 12)
    run.read(REG["ID"], ID_VALUE)
    run.simulate(swap4 + 400)

    result = run.epochs[0].result
    require(result.det_comb.count(single - run.epochs[0].e0) == 1, "single-cycle det_comb")
    require(any(result.banks.get((b, 2)) for b in range(4)), "records in integration 2")
    require(any(result.banks.get((b, 0), {}).get(1) for b in range(4)), "records in integration 0")
    for beam, cycles in isolated:
        require_isolated(run, beam, cycles)
    return run


# ----------------------------------------------------------------------------
# D raised and lowered while running, applies of several fields
# ----------------------------------------------------------------------------
def delay():
    run = Run("delay", [0x243F6A88, 0x85A308D3, 0x13198A2E, 0x03707344], NUM_LAGS)
    stim = run.stim
    run.first_reset(19)
    e0 = run.epoch.e0
    w = run.abs_win_start
    stim.set_noise(0, ALL, 40)
    stim.set_valid(e0 + 2, ALL, MODE_VALID)
    stim.set_valid(w(8), 0x4, MODE_GAPS)
    stim.set_valid(w(12), 0x4, MODE_VALID)

    # each change of D is followed at once by a pulse, which must be blanked
    steps = [(1, dict(delay=100, post=100)),
             (6, dict(delay=200, pre=150, thresh=80)),
             (10, dict(delay=16, pre=64, post=20)),
             (14, dict(delay=255, post=128)),
             (18, dict(alpha=9, thresh=64, combine=0x3F)),
             (23, dict(delay=40, combine=0x0F, alpha=3, pre=20)),
             (27, dict(delay=250, alpha=6, pre=64))]
    for m, fields in steps:
        run.configure(**fields)
        change = run.apply(w(m) + 40)
        stim.add_pulse(change + 6, 20, [ALL, 0x2, 0x8][m % 3], 420)
    stim.add_pulse(w(4) + 100, 30, 0x4, 400)
    stim.add_pulse(w(12) + 50, 12, 0x4, 430)
    stim.add_pulse(w(16) + 20, 25, 0x1, 400)
    stim.add_pulse(w(20) + 50, 40, 0x3, 420)
    stim.add_pulse(w(21) + 50, 40, 0x7, 420)
    stim.add_pulse(w(25) + 80, 40, 0x8, 420)
    run.snapshot(w(30) + 180)

    # ALPHA to values with bit 2 clear, each followed by a weak pulse on
    # beam 3 alone that only a correctly reloaded background lets through
    for m, alpha in ((32, 8), (34, 11), (36, 6)):
        run.configure(alpha=alpha)
        change = run.apply(w(m) + 40)
        if alpha != 6:
            stim.add_pulse(change + 40, 16, 0x8, 128)
    run.snapshot(w(38) + 180)
    run.simulate(w(39))

    result = run.epochs[0].result
    for m in (33, 35):
        span = range(win_start(m) + 40, win_start(m) + 80)
        beam3 = set(result.det_out[3]).intersection(span)
        others = set().union(*result.det_out[:3]).intersection(span)
        require(beam3 and not others, "weak pulse after the ALPHA change detected on beam 3 alone")
    return run


# ----------------------------------------------------------------------------
# test_mode with gates open and reset synchronizers bypassed
# ----------------------------------------------------------------------------
def testmode():
    run = Run("testmode", [0x1F83D9AB, 0x5BE0CD19, 0x428A2F98, 0x71374491], NUM_LAGS)
    run.test_mode = True
    stim = run.stim
    run.first_reset(17)
    e0 = run.epoch.e0
    w = run.abs_win_start
    stim.set_noise(0, ALL, 40)
    stim.set_valid(e0 + 2, ALL, MODE_VALID)
    run.read(REG["ID"], ID_VALUE)
    run.configure(delay=180, post=60)
    change = run.apply(run.soon(60))
    stim.add_pulse(change + 300, 30, 0x6, 410)
    stim.add_pulse(change + 900, 25, ALL, 430)
    run.snapshot(w(run.window_at(change) + 6) + 180)
    at = run.soon(100)
    run.smp_reset(at, at + 11, background=True)
    run.wait_resets()
    stim.add_pulse(run.abs_win_start(4) + 50, 30, ALL, 420)
    run.snapshot(run.abs_win_start(6) + 180)

    # The slave's reset follows hresetn here, so a write at the first or
    # second edge after it must be taken with OKAY and not also refused.
    for data, release_ps, idle in ((INT_SWAP | INT_APPLIED, 1000, 0), (INT_OVERRUN, 13000, 0),
                                   (INT_SWAP | INT_OVERRUN, 7000, 1), (INT_APPLIED, 19000, 1)):
        run.wait_hclk(3)
        run.first_access(REG["INT_ENABLE"], data, release_ps=release_ps, idle_hclk=idle,
                         resp=RESP_OKAY)
        run.read(REG["ID"], ID_VALUE)
        expect_int(run, 0)
        run.check_irq(0)
    run.wait_smp(max(int(run.clock) + 100, run.abs_win_start(7) - 20))
    run.simulate(max(int(run.clock) + 120, run.abs_win_start(7)))
    return run


# ----------------------------------------------------------------------------
# Beams stopped since the sample reset, blanked by a short det_comb
# ----------------------------------------------------------------------------
def startup():
    run = Run("startup", [0x8F1BBCDC, 0xCA62C1D6, 0x5A827999, 0x6ED9EBA1], NUM_LAGS)
    stim = run.stim
    run.first_reset(20)
    e0 = run.epoch.e0
    w = run.abs_win_start
    stim.set_noise(0, ALL, 20)
    stim.set_valid(e0 + 2, 0x3, MODE_VALID)
    run.read(REG["ID"], ID_VALUE)
    run.configure(thresh=150, combine=0x23)
    run.apply(run.soon(60))

    # Spikes 14 cycles apart on beams 0 and 1 overlap in det_out for two
    # cycles. Beams 2 and 3 have had no valid sample since the reset, and
    # start inside the post-guard.
    spike = w(3) + 60
    stim.add_pulse(spike, 1, 0x1, 400)
    stim.add_pulse(spike + 14, 1, 0x2, 400)
    stim.set_valid(spike + 22, 0xC, MODE_VALID)
    runs = comb_runs(run, spike, spike + 200)
    require(len(runs) == 1 and runs[0][1] == 2, "one det_comb of two cycles")
    run.simulate(w(6))

    result = run.epochs[0].result
    blanked = set(result.blank_events[2]) & set(result.blank_events[3])
    require(len(blanked) > 100, "valid samples of beams 2 and 3 blanked in the post-guard")
    return run


# ----------------------------------------------------------------------------
# First transfer after the fabric reset
# ----------------------------------------------------------------------------
def firstaccess():
    run = Run("firstaccess", [0x3C6EF372, 0x14292967, 0x27B70A85, 0x2E1B2138], NUM_LAGS)
    stim = run.stim
    run.first_reset(20)
    e0 = run.epoch.e0
    stim.set_noise(0, ALL, 40)
    stim.set_valid(e0 + 2, ALL, MODE_VALID)
    run.read(REG["ID"], ID_VALUE)

    # hresetn released at several points between two hclk edges, the write
    # at the first edge after it and at the next two
    for data, release_ps, idle in ((INT_APPLIED, 1000, 0), (INT_OVERRUN, 7000, 0), (INT_SWAP, 13000, 0),
                                   (INT_APPLIED, 19000, 0), (INT_SWAP, 5000, 1), (INT_OVERRUN, 11000, 2)):
        run.wait_hclk(3)
        run.first_access(REG["INT_ENABLE"], data, release_ps=release_ps, idle_hclk=idle)
        run.read(REG["ID"], ID_VALUE)
        expect_int(run, 0)
        run.check_irq(0)

    # hresetn asserted again inside either cycle of the ERROR that refuses
    # such a write, which sets every enable bit. The first transfer after the
    # second release, at edge 3 or 5, reads the reset value back, and a
    # write of another value must then take effect.
    enables = (INT_SWAP, INT_OVERRUN, INT_APPLIED, INT_SWAP | INT_APPLIED)
    releases = (1000, 7000, 13000, 19000)
    scenario = 0
    for idle in (0, 1):
        for cut_cycle in (1, 2):
            for cut_ps in (1000, 7000, 13000, 19000):
                later = enables[scenario % 4]
                run.wait_hclk(3)
                run.refusal_reset(REG["INT_ENABLE"], INT_SWAP | INT_OVERRUN | INT_APPLIED, cut_cycle, cut_ps,
                                  release_ps=releases[scenario % 4], idle_hclk=idle,
                                  hold_hclk=5 + scenario % 2, again_ps=releases[(scenario + 1) % 4],
                                  settle_hclk=2 + 2 * (scenario % 2))
                run.read(REG["INT_ENABLE"], 0)
                run.write(REG["INT_ENABLE"], later)
                run.read(REG["INT_ENABLE"], later)
                run.read(REG["ID"], ID_VALUE)
                expect_int(run, 0)
                run.check_irq(0)
                scenario += 1
    run.wait_smp(int(run.clock) + 100)
    run.simulate(int(run.clock) + 120)
    return run


# ----------------------------------------------------------------------------
# Bank read of one word before and after a swap
# ----------------------------------------------------------------------------
def bankswap():
    run = Run("bankswap", [0x71374491, 0xB5C0FBCF, 0xE9B5DBA5, 0x3956C25B], NUM_LAGS)
    stim = run.stim
    run.first_reset(20)
    e0 = run.epoch.e0
    stim.set_noise(0, ALL, 40)
    stim.set_valid(e0 + 2, ALL, MODE_VALID)
    run.read(REG["ID"], ID_VALUE)
    run.write(REG["INT_ENABLE"], INT_SWAP)
    run.configure(thresh=160)
    run.apply(run.soon(60))

    # noise raised in steps that the tracker follows
    amp = 40
    step_at = drive_range(run, 3)[0]
    while amp < 160:
        amp = min(int(amp * 1.4), 160)
        step_at += WINDOW
        stim.set_noise(step_at, ALL, amp)

    # weaker noise in integration 1, so that word 40 differs between banks
    stim.set_noise(drive_range(run, 128)[0], ALL, 100)

    # The high half of beam 2 word 40 is fetched and kept after the first
    # swap, and read first again after the second.
    bw = run.bank_word
    swap1 = run.swap_cycle(0)
    run.wait_strobe(swap1, 40000)
    run.poll(REG["INT_STATUS"], INT_SWAP, INT_SWAP, timeout=80)
    run.write(REG["INT_STATUS"], INT_SWAP)
    run.seq([rd(bank_addr(2, 40, 1), bw(2, 0, 40, 1), check=CHECK_FETCH)])
    swap2 = run.swap_cycle(1)
    run.wait_strobe(swap2, 40000)
    run.poll(REG["INT_STATUS"], INT_SWAP, INT_SWAP, timeout=80)
    run.write(REG["INT_STATUS"], INT_SWAP)
    run.seq([rd(bank_addr(2, 40, 1), bw(2, 1, 40, 1), check=CHECK_FETCH),
             rd(bank_addr(2, 40, 0), bw(2, 1, 40, 0)),
             rd(bank_addr(2, 40, 1), bw(2, 1, 40, 1))])

    # A fetch of beam 1 word 40 meets each of the next two swaps on its way,
    # taken by the sample domain about 7 cycles before the third swap and
    # about 3 after the fourth. It answers from either bank and keeps
    # nothing, so the kept half and the odd word must be fetched again from
    # the new readout bank.
    stim.set_noise(drive_range(run, 256)[0], ALL, 150)
    stim.set_noise(drive_range(run, 384)[0], ALL, 60)

    def either(integration, word, high):
        old = bw(1, integration - 1, word, high)
        new = bw(1, integration, word, high)
        return lambda: (min(old(), new()), max(old(), new()))

    swap3 = run.swap_cycle(2)
    run.wait_smp(swap3 - 17)
    run.seq([rd(bank_addr(1, 40, 0), either(2, 40, 0), check=CHECK_RANGE)])
    run.seq([rd(bank_addr(1, 40, 1), bw(1, 2, 40, 1), check=CHECK_FETCH),
             rd(bank_addr(1, 41, 0), bw(1, 2, 41, 0)),
             rd(bank_addr(1, 41, 1), bw(1, 2, 41, 1))])
    run.poll(REG["INT_STATUS"], INT_SWAP, INT_SWAP, timeout=80)
    run.write(REG["INT_STATUS"], INT_SWAP)

    swap4 = run.swap_cycle(3)
    run.wait_smp(swap4 - 6)
    run.seq([rd(bank_addr(1, 40, 0), either(3, 40, 0), check=CHECK_RANGE)])
    run.seq([rd(bank_addr(1, 41, 0), bw(1, 3, 41, 0), check=CHECK_FETCH),
             rd(bank_addr(1, 41, 1), bw(1, 3, 41, 1)),
             rd(bank_addr(1, 40, 1), bw(1, 3, 40, 1), check=CHECK_FETCH)])
    run.poll(REG["INT_STATUS"], INT_SWAP, INT_SWAP, timeout=80)
    run.write(REG["INT_STATUS"], INT_SWAP)
    run.simulate(swap4 + 400)

    result = run.epochs[0].result
    old = result.banks[(2, 0)][2][8] >> 32
    new = result.banks[(2, 1)][2][8] >> 32
    require(old != new and new != 0, "high half of beam 2 word 40 differs between integrations")
    for integration in (2, 3):
        for word, half in ((40, 0), (40, 32), (41, 0), (41, 32)):
            slot, index = divmod(word, 16)
            old = (result.banks[(1, integration - 1)][slot][index] >> half) & 0xFFFFFFFF
            new = (result.banks[(1, integration)][slot][index] >> half) & 0xFFFFFFFF
            require(old != new,
                    "beam 1 word %d differs between integrations %d and %d" % (word, integration - 1, integration))
    return run


# ----------------------------------------------------------------------------
# SEED applied on beams clocked since the sample reset
# ----------------------------------------------------------------------------
def seed():
    run = Run("seed", [0x923F82A4, 0xAB1C5ED5, 0xD807AA98, 0x12835B01], NUM_LAGS)
    stim = run.stim
    run.first_reset(20)
    e0 = run.epoch.e0
    w = run.abs_win_start
    stim.set_noise(0, ALL, 40)
    stim.set_valid(e0 + 2, ALL, MODE_VALID)
    run.read(REG["ID"], ID_VALUE)

    # A large SEED hides a pulse that the settled background would show,
    # alone and applied with a new ALPHA
    checks = []
    for m, fields, amp in ((2, dict(seed=0xFFFF), 200), (12, dict(seed=0x4000, alpha=9), 150)):
        run.configure(**fields)
        change = run.apply(w(m - 1) + 40)
        stim.add_pulse(change + 20, 16, ALL, amp)
        stim.add_pulse(change + 2000, 16, ALL, amp)
        checks.append(change)

    # D, POST and COMBINE applied while beam 3 is stopped. A single-cycle
    # det_comb wakes it later, and its samples that return inside the raised
    # post-guard must be blanked as on a beam that never stopped.
    stim.set_valid(drive_range(run, 21)[0] + 40, 0x8, MODE_IDLE)
    run.configure(delay=60, post=250, combine=0x2F)
    stopped = run.apply(w(28) + 40)
    single = single_cycle_comb(run, stopped + 400)
    stim.set_valid(single + 20, 0x8, MODE_VALID)

    # Beam 2 stopped over window 38 and back 8 cycles into it. The window is
    # incomplete, so the next one must not be released.
    stim.set_valid(drive_range(run, 29)[0] + 40, 0x4, MODE_IDLE)
    stim.set_valid(w(38) + 8, 0x4, MODE_VALID)
    run.snapshot(w(42) + 180)
    run.simulate(w(43))

    result = run.epochs[0].result
    comb = [t + run.epochs[0].e0 for t in result.det_comb]
    for change in checks:
        require(not any(change <= c < change + 200 for c in comb), "pulse hidden by the seed")
        require(any(change + 2000 <= c < change + 2040 for c in comb), "pulse seen once settled")
    valid = run.west[3][2]
    require(not any(valid[stopped - ASLEEP_IDLE_SPAN:single + 20]), "beam 3 stopped at the apply")
    late = [t for t in result.blank_events[3] if t + run.epochs[0].e0 > single + 128 + 60]
    require(len(late) > 100, "beam 3 blanked beyond the old POST")
    windows = result.windows[2]
    require(windows[38].data_pass and windows[38].complete == "no", "window 38 of beam 2 incomplete")
    require(all(windows[m].passed for m in (39, 40)) and windows[40].released and not windows[39].released,
            "release after the wake-up")
    return run


SCENARIOS = {
    "workload": workload,
    "guards": guards,
    "kurtosis": kurtosis,
    "resets": resets,
    "ahb": ahb,
    "standby": standby,
    "delay": delay,
    "testmode": testmode,
    "startup": startup,
    "firstaccess": firstaccess,
    "bankswap": bankswap,
    "seed": seed,
}


def main(argv):
    names = argv[1:] or list(SCENARIOS)
    for name in names:
        t0 = time.time()
        run = SCENARIOS[name]()
        path = os.path.join(ROOT, "tests", "cases", name + ".hex")
        words = run.write_case(path, GENERATOR)
        print("%-10s %7d words  %6.1f s" % (name, words, time.time() - t0))


if __name__ == "__main__":
    main(sys.argv)
