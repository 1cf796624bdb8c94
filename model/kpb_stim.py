# ----------------------------------------------------------------------------
# kpb_stim.py
# Deterministic west-port sample generator for four beams
# ----------------------------------------------------------------------------
#
# The testbench (kpb_tb_pkg.sv) implements exactly the same arithmetic. Any
# change here must be made there too.

MASK32 = 0xFFFFFFFF

MODE_IDLE = 0      # valid low, V and H driven as 0
MODE_VALID = 1     # valid every cycle
MODE_SPARSE = 2    # valid in 3 of 4 cycles on average, garbage when invalid
MODE_GAPS = 3      # valid in 15 of 16 cycles on average, garbage when invalid

V_MIN, V_MAX = -512, 511
# H stops at -511 so that V^2 + H^2 stays below 2^19
H_MIN, H_MAX = -511, 511

BEAMS = 4


def xorshift32(x):
    x ^= (x << 13) & MASK32
    x ^= x >> 17
    x ^= (x << 5) & MASK32
    return x & MASK32


def noise(word, amp):
    total = (word & 0xFF) + ((word >> 8) & 0xFF) + ((word >> 16) & 0xFF) + (word >> 24)
    return ((total - 510) * amp) >> 8


def clip(value, low, high):
    return low if value < low else high if value > high else value


class Stimulus:
    """Piecewise description of the four west streams."""

    def __init__(self, seeds):
        assert len(seeds) == BEAMS and all(0 < s <= MASK32 for s in seeds)
        self.seeds = list(seeds)
        self.noise_changes = []     # (cycle, mask, amp, dc_v, dc_h)
        self.valid_changes = []     # (cycle, mask, mode)
        self.pulses = []            # (start, length, mask, amp_v, amp_h)

    def set_noise(self, cycle, mask, amp, dc_v=0, dc_h=0):
        assert 0 <= amp <= 1023 and -1024 <= dc_v < 1024 and -1024 <= dc_h < 1024
        self.noise_changes.append((cycle, mask, amp, dc_v, dc_h))

    def set_valid(self, cycle, mask, mode):
        self.valid_changes.append((cycle, mask, mode))

    def add_pulse(self, start, length, mask, amp_v, amp_h=None):
        if amp_h is None:
            amp_h = amp_v
        assert length > 0 and 0 <= amp_v < 1024 and 0 <= amp_h < 1024
        self.pulses.append((start, length, mask, amp_v, amp_h))

    def sorted_lists(self):
        noise_list = sorted(self.noise_changes, key=lambda e: e[0])
        valid_list = sorted(self.valid_changes, key=lambda e: e[0])
        pulse_list = sorted(self.pulses, key=lambda e: e[0])
        return noise_list, valid_list, pulse_list

    def render(self, length):
        """Return per beam lists (v, h, valid, garbage) indexed by cycle."""
        noise_list, valid_list, pulse_list = self.sorted_lists()
        out = []
        for beam in range(BEAMS):
            bit = 1 << beam
            nz = [e for e in noise_list if e[1] & bit]
            vl = [e for e in valid_list if e[1] & bit]
            pl = [e for e in pulse_list if e[2] & bit]
            v_arr = [0] * length
            h_arr = [0] * length
            valid_arr = [0] * length
            state = self.seeds[beam]
            amp = dc_v = dc_h = 0
            mode = MODE_IDLE
            ni = vi = 0
            active = []
            pi = 0
            for n in range(length):
                while ni < len(nz) and nz[ni][0] <= n:
                    _, _, amp, dc_v, dc_h = nz[ni]
                    ni += 1
                while vi < len(vl) and vl[vi][0] <= n:
                    mode = vl[vi][2]
                    vi += 1
                while pi < len(pl) and pl[pi][0] <= n:
                    active.append(pl[pi])
                    pi += 1
                r_v = xorshift32(state)
                r_h = xorshift32(r_v)
                r_valid = xorshift32(r_h)
                state = r_valid
                pulse_v = pulse_h = 0
                if active:
                    active = [p for p in active if n < p[0] + p[1]]
                    for start, _, _, amp_v, amp_h in active:
                        if (n - start) & 1:
                            pulse_v -= amp_v
                            pulse_h -= amp_h
                        else:
                            pulse_v += amp_v
                            pulse_h += amp_h
                v = clip(dc_v + noise(r_v, amp) + pulse_v, V_MIN, V_MAX)
                h = clip(dc_h + noise(r_h, amp) + pulse_h, H_MIN, H_MAX)
                if mode == MODE_IDLE:
                    valid = 0
                    v = h = 0
                elif mode == MODE_VALID:
                    valid = 1
                elif mode == MODE_SPARSE:
                    valid = 1 if (r_valid >> 30) else 0
                else:
                    valid = 1 if (r_valid >> 28) else 0
                v_arr[n] = v
                h_arr[n] = h
                valid_arr[n] = valid
            out.append((v_arr, h_arr, valid_arr))
        return out
