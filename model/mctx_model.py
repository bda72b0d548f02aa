# Lacewing-MCTX reference model

import numpy as np

import tables

F0 = 264
FRAME = 352
SLOT = 11
D_SLOT = 448
W_OFFSET = -64
SWEEP_OFFSET = -416
K_OUT = 24
CARRIERS = 16
BINS = 64
SYMBOL_FRAC = 33792
FRAC_STEP = 22880
ID_VALUE = 0x4D435458
OUT_GAIN_RESET = 0x1000
COEF_WORDS = 160

# Stimulus kinds
APB_WRITE = 0x01
APB_READ = 0x02
STROBE = 0x03
BURST = 0x04
CORE_RESET = 0x05
APB_RESET = 0x06
END = 0xFF

# APB transfer bounds in core cycles
# A transfer is placed so that its outcome is the same anywhere between its
# start edge and this many cycles after the end of the transfer before it.
APB_BOUND = 64
RESET_GAP = 15

# Steppings
# A and B share one RTL and behave alike. B1 drops late and extra burst words.
STEPPINGS = ("a", "b", "b1")
B1 = "b1"

# APB reset flag: presetn falls in the cycle in which the slave raises PREADY
# for the transfer on the bus. That transfer is cut and runs a second time
# after the release, which ends at most this many cycles after the event edge.
AT_RESPONSE = 0x01
RESPONSE_RELEASE = 48


class CaseError(Exception):
    """The stimulus asks for an outcome that the specification leaves free."""


def frame_start(n):
    return F0 + FRAME * n


def sat16(value):
    return max(-32768, min(32767, value))


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def load_edge(step):
    return 1 + step + step // 10


def load_bin(step):
    return step // 2 + 32 * (step % 2)


STEP_AT_CYCLE = {1 + step + step // 10: step for step in range(64)}


def next_write_edge(edge):
    """First burst write edge after edge."""
    edge += 1
    while (edge - F0) % SLOT != 5:
        edge += 1
    return edge


def bitrev5(value):
    return int(f"{value:05b}"[::-1], 2)


class Event:
    def __init__(self, kind, epoch, edge, a=0, d=0, note="", flags=0):
        self.kind = kind
        self.epoch = epoch
        self.edge = edge
        self.a = a
        self.d = d
        self.note = note
        self.flags = flags

    def __repr__(self):
        return (f"Event(0x{self.kind:02x}, epoch {self.epoch}, edge {self.edge}, "
                f"a=0x{self.a:x}, d=0x{self.d:x}, {self.note})")


# Frame sequencer

class Strobe:
    def __init__(self, seen):
        self.seen = seen
        base = seen + D_SLOT - F0
        self.boundary = max(0, -(-base // FRAME))
        self.delta = frame_start(self.boundary) - seen - D_SLOT
        self.window_open = frame_start(self.boundary) + W_OFFSET
        self.sweep_edge = frame_start(self.boundary) + SWEEP_OFFSET


class FrameSequencer:
    def __init__(self):
        self.taken = []
        self.dropped = []
        self.sticky_drop = 0

    def last(self):
        return self.taken[-1] if self.taken else None

    def window_closed(self, edge):
        last = self.last()
        return last is not None and last.seen + 1 <= edge <= last.window_open - 1

    def see_strobe(self, seen):
        if seen >= F0 and not self.window_closed(seen + 1):
            strobe = Strobe(seen)
            self.taken.append(strobe)
            return strobe
        self.dropped.append(seen)
        return None

    def boundary_for(self, sample_frame):
        for strobe in self.taken:
            if strobe.boundary == sample_frame:
                return strobe
        return None


# Symbol buffer and burst input

class SymbolBuffer:
    def __init__(self):
        self.words = [None] * 256

    @staticmethod
    def address(half, carrier, word):
        return (half << 7) | (carrier << 3) | word


class BurstInput:
    def __init__(self, symbols, stepping="a"):
        self.symbols = symbols
        self.stepping = stepping
        self.wcnt = [0] * CARRIERS
        self.write_half = 1
        self.holding = None
        self.judged_from = None
        self.queue = []
        self.last_accept = None
        self.writes = []
        self.accepts = []
        self.drops = []
        self.sticky_drop = 0
        self.sticky_before = 0

    def ready(self, edge):
        return edge >= F0 + 1 and self.holding is None

    def offer(self, event):
        self.queue.append(event)

    def pending(self):
        return self.holding is not None or bool(self.queue)

    def dropped_at(self, edge):
        return bool(self.drops) and self.drops[-1][0] == edge

    def step(self, edge, window_open):
        ready = self.ready(edge)
        self.sticky_before = self.sticky_drop

        # Drop a held word that can no longer go into its own timeslot (B1)
        # judged_from is None while the word waits for the next window.
        if self.holding is not None and self.judged_from is not None and edge >= self.judged_from:
            carrier, data, accepted = self.holding
            if not window_open or self.wcnt[carrier] >= 5:
                self.drops.append((edge, carrier, data, accepted))
                self.sticky_drop = 1
                self.holding = None
                self.judged_from = None

        # Write the held word at a write edge
        if self.holding is not None and (edge - F0) % SLOT == 5 and window_open:
            carrier, data, accepted = self.holding
            if accepted < edge and self.wcnt[carrier] < 5:
                address = SymbolBuffer.address(self.write_half, carrier, self.wcnt[carrier])
                self.symbols.words[address] = data
                self.writes.append((edge, carrier, self.write_half, self.wcnt[carrier], data))
                self.wcnt[carrier] += 1
                self.holding = None
                self.judged_from = None

        # Accept the offered word
        if ready and self.queue:
            event = self.queue[0]
            offered = event.edge if self.last_accept is None else max(event.edge, self.last_accept + 1)
            if edge >= offered:
                self.queue.pop(0)
                self.holding = (event.a & 15, event.d & 0xFFFFFFFF, edge)
                self.last_accept = edge
                self.accepts.append((edge, event.a & 15, self.wcnt[event.a & 15]))
                event.accepted = edge
                if self.stepping == B1 and window_open:
                    self.judged_from = edge + 1

    def open_window(self, ts_bank, edge, window_open):
        self.wcnt = [0] * CARRIERS
        self.write_half = 1 - ts_bank

        # Let a word that waited join the new timeslot (B1)
        # It is judged from the next edge, because the counts of the old
        # timeslot are still in place at the opening edge itself. A strobe
        # taken at W closes the window at once, and the word then waits for
        # the window after that.
        if self.stepping == B1 and self.holding is not None and window_open:
            self.judged_from = edge + 1


# Context memory

class CarrierState:
    def __init__(self):
        self.clear()
        self.phase_undefined = False

    def clear(self):
        self.k = 0
        self.frac = 0
        self.base = 0
        self.d1 = 0
        self.d2 = 0
        self.bprev = 1
        self.phase_off = 0
        self.symbols_undefined = False

    def start_timeslot(self, start_frac):
        phase_off = self.phase_off
        self.clear()
        self.phase_off = phase_off
        self.frac = start_frac


class ContextMemory:
    """Configuration banks as {bin, gain, offset}, None where never written."""

    def __init__(self):
        self.config = [[[None, None, None] for _ in range(2)] for _ in range(CARRIERS)]

    def read_lo(self, carrier, bank):
        offset, gain, _ = self.config[carrier][bank]
        if offset is None:
            return None
        return ((gain & 0xFFFF) << 16) | (offset & 0xFFFF)

    def read_hi(self, carrier, bank):
        bin_number = self.config[carrier][bank][2]
        return None if bin_number is None else bin_number

    def write_lo(self, carrier, bank, data):
        self.config[carrier][bank][0] = signed16(data)
        self.config[carrier][bank][1] = (data >> 16) & 0xFFFF

    def write_hi(self, carrier, bank, data):
        self.config[carrier][bank][2] = data & 63


# GMSK modulator

class Modulator:
    def __init__(self, context, symbols):
        self.context = context
        self.symbols = symbols
        self.state = [CarrierState() for _ in range(CARRIERS)]

    def one_pass(self, carrier, ts_bank, boundary, start_frac):
        """One pass of the modulator for one carrier; returns (I, Q) or None."""
        state = self.state[carrier]
        offset, gain, _ = self.context.config[carrier][ts_bank]

        # Reset the state on the boundary sweep
        if boundary:
            state.start_timeslot(start_frac)

        # Read the burst bit and encode it
        if state.k >= 160:
            bit = 0
        else:
            word = self.symbols.words[SymbolBuffer.address(ts_bank, carrier, state.k // 32)]
            if word is None:
                state.symbols_undefined = True
                bit = 0
            else:
                bit = (word >> (state.k % 32)) & 1
        d = bit ^ state.bprev

        # Look up the Gaussian phase and form the table index
        g = tables.G[4 * d + 2 * state.d1 + state.d2][state.frac // 528]
        p16 = (16384 * state.base + g + state.phase_off) % 65536
        p = p16 // 64

        # Convert to sine and cosine and apply the gain
        s = tables.sin10(p)
        co = tables.sin10((p + 256) % 1024)
        if offset is None:
            state.phase_undefined = True
        undefined = gain is None or state.phase_undefined or state.symbols_undefined
        if undefined:
            sample = None
        else:
            sample = ((co * gain + 32768) >> 16, (s * gain + 32768) >> 16)

        # Advance the carrier
        state.phase_off = (state.phase_off + (offset or 0)) % 65536
        state.frac += FRAC_STEP
        if state.frac >= SYMBOL_FRAC:
            state.frac -= SYMBOL_FRAC
            state.base = (state.base + (-1 if state.d2 else 1)) % 4
            state.d2 = state.d1
            state.d1 = d
            state.bprev = bit
            state.k = min(state.k + 1, 255)
        return sample, p16


# Carrier sample file

class SampleFile:
    def __init__(self):
        self.banks = [[(0, 0)] * CARRIERS for _ in range(2)]
        self.frame_of = [[None] * CARRIERS for _ in range(2)]

    def write(self, bank, carrier, sample, frame):
        self.banks[bank][carrier] = sample
        self.frame_of[bank][carrier] = frame


# Hop remapper and IFFT load

class Remapper:
    negate = True

    def __init__(self, context):
        self.context = context
        self.bank = 0
        self.enables = 0
        self.pending = []

    def schedule(self, edge, enables):
        self.pending.append((edge, enables))

    def update(self, edge):
        while self.pending and self.pending[0][0] <= edge:
            _, enables = self.pending.pop(0)
            self.bank ^= 1
            self.enables = enables

    def load_sample(self, frame, step, samples):
        """IFFT input for load step i of frame n, as (I, Q)."""
        bin_number = load_bin(step)
        total_i = 0
        total_q = 0
        for carrier in range(CARRIERS):
            if not (self.enables >> carrier) & 1:
                continue
            mapped = self.context.config[carrier][self.bank][2]
            if mapped is None:
                raise CaseError(f"carrier {carrier} enabled with an unwritten bin")
            if mapped != bin_number:
                continue
            sample = samples[carrier]
            if sample is None:
                raise CaseError(f"carrier {carrier} enabled with undefined samples in frame {frame}")
            total_i += sample[0]
            total_q += sample[1]
        return bin_input(total_i, total_q, bin_number, frame, self.negate)


def bin_input(total_i, total_q, bin_number, frame, negate=True):
    """Exact bin sum with the odd-bin negation and one saturation."""
    sign = -1 if (negate and bin_number % 2 == 1 and frame % 2 == 1) else 1
    return sat16(sign * total_i), sat16(sign * total_q)


# IFFT

class Ifft:
    TWIDDLE_RE = np.array(tables.W_RE, dtype=np.int64)
    TWIDDLE_IM = np.array(tables.W_IM, dtype=np.int64)

    @staticmethod
    def butterfly(a, b, e):
        """One butterfly on complex integer pairs; returns (y[2j], y[2j + 1])."""
        wr, wi = tables.W_RE[e], tables.W_IM[e]
        top = ((a[0] + b[0]) >> 1, (a[1] + b[1]) >> 1)
        dr, di = a[0] - b[0], a[1] - b[1]
        real = sat16((dr * wr - di * wi + 16384) >> 15)
        imag = sat16((dr * wi + di * wr + 16384) >> 15)
        return top, (real, imag)

    @classmethod
    def transform(cls, v_re, v_im):
        """Six constant-geometry stages on 64 points in natural order.

        Returns X in natural order as two int64 arrays."""
        v_re = np.asarray(v_re, dtype=np.int64)
        v_im = np.asarray(v_im, dtype=np.int64)
        j = np.arange(32)
        for stage in range(6):
            a_re, b_re = v_re[:32], v_re[32:]
            a_im, b_im = v_im[:32], v_im[32:]
            e = (j >> stage) << stage
            wr, wi = cls.TWIDDLE_RE[e], cls.TWIDDLE_IM[e]
            dr, di = a_re - b_re, a_im - b_im
            y_re = np.empty(64, dtype=np.int64)
            y_im = np.empty(64, dtype=np.int64)
            y_re[0::2] = (a_re + b_re) >> 1
            y_im[0::2] = (a_im + b_im) >> 1
            y_re[1::2] = np.clip((dr * wr - di * wi + 16384) >> 15, -32768, 32767)
            y_im[1::2] = np.clip((dr * wi + di * wr + 16384) >> 15, -32768, 32767)
            v_re, v_im = y_re, y_im

        # Undo the bit-reversed order of the last stage
        order = np.array([bitrev5(j) for j in range(32)])
        x_re = np.empty(64, dtype=np.int64)
        x_im = np.empty(64, dtype=np.int64)
        x_re[order] = v_re[0::2]
        x_im[order] = v_im[0::2]
        x_re[order + 32] = v_re[1::2]
        x_im[order + 32] = v_im[1::2]
        return x_re, x_im

    FIRST_ORDER = [j for pair in range(16) for j in (pair, pair + 16)]
    LAST_ORDER = [j for pair in range(16) for j in (pair, 31 - pair)]

    @classmethod
    def transform_words(cls, load_words, last_order=None):
        """Word-level transform in the issue orders of the specification.

        load_words[j] = (x0, x1) with x0 = bin j and x1 = bin j + 32, each an
        (I, Q) pair. Returns the 32 output words (X[p], X[63 - p]) and the
        list of (stage, butterfly, words completed) in issue order."""
        buffer = list(load_words)
        trace = []
        for stage in range(6):
            order = cls.FIRST_ORDER if stage < 5 else (last_order or cls.LAST_ORDER)
            produced = {}
            result = [None] * 32
            for j in order:
                a, b = buffer[j]
                produced[j] = cls.butterfly(a, b, (j >> stage) << stage)
                completed = []
                if stage < 5:
                    low = j % 16
                    if low in produced and low + 16 in produced:
                        y0, y1 = produced[low]
                        y32, y33 = produced[low + 16]
                        result[2 * low] = (y0, y32)
                        result[2 * low + 1] = (y1, y33)
                        completed = [2 * low, 2 * low + 1]
                elif 31 - j in produced:
                    # Butterfly j gives X[P] and X[P + 32] with P = bitrev5(j)
                    values = {}
                    for butterfly in (j, 31 - j):
                        point = bitrev5(butterfly)
                        values[point], values[point + 32] = produced[butterfly]
                    low = bitrev5(j)
                    for p in (low, 31 - low):
                        result[p] = (values[p], values[63 - p])
                    completed = sorted((low, 31 - low))
                trace.append((stage, j, completed))
            if any(word is None for word in result):
                raise AssertionError(f"stage {stage} left words incomplete")
            buffer = result
        return buffer, trace


# Polyphase synthesis filter bank

class FilterBank:
    def __init__(self):
        self.coef_words = [None] * COEF_WORDS
        self.saturated = 0
        self.rail_writes = [0, 0, 0, 0]
        self.reset()

    def reset(self):
        self.sums_i = np.zeros(640, dtype=np.int64)
        self.sums_q = np.zeros(640, dtype=np.int64)

    def taps(self):
        """Prototype h[0..639] and a mask of known entries."""
        values = np.zeros(640, dtype=np.int64)
        known = np.zeros(640, dtype=bool)
        for g in range(32):
            for j in range(5):
                word = self.coef_words[5 * g + j]
                if word is None:
                    continue
                for index, value in ((128 * j + g, signed16(word)), (128 * j + 64 + g, signed16(word >> 16))):
                    values[index] = value
                    values[639 - index] = value
                    known[index] = True
                    known[639 - index] = True
        return values, known

    def process(self, frame, x_re, x_im):
        """Touch every partial sum with IFFT frame m; returns the 32 completed sums."""
        h, known = self.taps()
        base = np.arange(640)
        point = base % 64
        xr = np.asarray(x_re, dtype=np.int64)[point]
        xi = np.asarray(x_im, dtype=np.int64)[point]
        if np.any(~known & ((xr != 0) | (xi != 0))):
            raise CaseError(f"filter bank uses unwritten coefficients in frame {frame}")
        prod_i = (xr * h + 16384) >> 15
        prod_q = (xi * h + 16384) >> 15
        index = (32 * frame + base) % 640
        previous_i = np.where(base >= 608, 0, self.sums_i[index])
        previous_q = np.where(base >= 608, 0, self.sums_q[index])
        total_i = np.clip(previous_i + prod_i, -32768, 32767)
        total_q = np.clip(previous_q + prod_q, -32768, 32767)
        self.saturated += int(np.count_nonzero(total_i != previous_i + prod_i)
                              + np.count_nonzero(total_q != previous_q + prod_q))

        # Count saturated write-backs by bank
        clipped = (total_i != previous_i + prod_i) | (total_q != previous_q + prod_q)
        for offset in np.nonzero(clipped & (base >= 32))[0]:
            bank, _ = LaneSchedule.location(frame + int(offset) // 32, int(offset) % 32)
            self.rail_writes[bank] += 1
        self.sums_i[index] = total_i
        self.sums_q[index] = total_q
        return [(int(total_i[q]), int(total_q[q])) for q in range(32)]


def direct_synthesis(frames_re, frames_im, h):
    """y[N] = sum over t of h[64 t + q] x_{m-2t}[q] + h[64 t + q + 32] x_{m-2t-1}[q + 32].

    Products are rounded as in the filter bank and summed without saturation."""
    outputs = []
    for m in range(len(frames_re)):
        for q in range(32):
            total_i = 0
            total_q = 0
            for t in range(10):
                for frame, point, coef in ((m - 2 * t, q, h[64 * t + q]),
                                           (m - 2 * t - 1, q + 32, h[64 * t + q + 32])):
                    if frame < 0:
                        continue
                    total_i += (int(frames_re[frame][point]) * coef + 16384) >> 15
                    total_q += (int(frames_im[frame][point]) * coef + 16384) >> 15
            outputs.append((total_i, total_q))
    return outputs


# Bank schedule of the filter bank lanes

class LaneSchedule:
    """Cycle-level placement of the MACs of both lanes on the four banks."""

    SPEC_ORDER_A = [0, 1, 3, 2, 4, 5, 7, 6, 8, 9]
    SPEC_ORDER_B = [1, 0, 2, 3, 5, 4, 6, 7, 9, 8]

    def __init__(self, latency=2, tap_order=None, idle_first=None):
        self.latency = latency
        self.tap_order = tap_order or self.spec_tap_order
        self.idle_first = idle_first or (lambda g: g % 2 == 0)

    @staticmethod
    def a_of(m):
        return (m // 2) % 2 if m % 2 == 0 else ((m + 1) // 2 + 1) % 2

    @classmethod
    def spec_tap_order(cls, m, g):
        return cls.SPEC_ORDER_A if cls.a_of(m) ^ (g % 2) == 0 else cls.SPEC_ORDER_B

    @staticmethod
    def location(output_frame, position):
        lane = output_frame % 2
        u = (output_frame // 2) % 10
        return 2 * lane + u % 2, 32 * (u // 2) + position

    def touches(self, m):
        """Every MAC of the filter frame that works on IFFT frame m.

        Each entry is (cycle, output frame, position, first touch, last touch,
        coefficient index folded onto the stored half)."""
        result = []
        frame_base = FRAME * (m + 1)
        for g in range(32):
            first = SLOT * g + (1 if self.idle_first(g) else 0)
            for position, t in enumerate(self.tap_order(m, g)):
                cycle = frame_base + first + position
                low_coef = 64 * t + g
                high_coef = 64 * (9 - t) + 63 - g
                low = (m + 2 * t, g, False, t == 0, low_coef)
                high = (m + 2 * (9 - t) + 1, 31 - g, 9 - t == 9, False, 639 - high_coef)
                result.append((cycle, *low))
                result.append((cycle, *high))
        return result


    def prove(self, frames=100):
        """Return a list of faults; an empty list proves the schedule."""
        faults = []
        accesses = {}
        events = []
        coefficients = {}
        for m in range(frames):
            for cycle, output_frame, q, first_touch, last, coef in self.touches(m):
                bank, address = self.location(output_frame, q)
                coefficients.setdefault(cycle, set()).add(coef)
                if not first_touch:
                    events.append((cycle, 1, "read", bank, address, output_frame, q, m))
                if not last:
                    events.append((cycle + self.latency, 0, "write", bank, address, output_frame, q, m))

        # Both lanes share one coefficient in every cycle
        for cycle, used in sorted(coefficients.items()):
            if len(used) > 1:
                faults.append(f"lanes use coefficients {sorted(used)} at cycle {cycle}")

        # Count accesses on every bank and cycle
        for cycle, _, kind, bank, address, output_frame, q, m in events:
            accesses.setdefault((cycle, bank), []).append((kind, output_frame, q))
        for (cycle, bank), users in sorted(accesses.items()):
            if len(users) > 1:
                faults.append(f"bank {bank} has {len(users)} accesses at cycle {cycle}: {users}")

        # Replay the banks so that every read finds the previous touch of its own sum
        memory = {}
        events.sort(key=lambda item: (item[0], item[1]))
        for cycle, _, kind, bank, address, output_frame, q, m in events:
            key = (output_frame, q)
            if kind == "write":
                memory[(bank, address)] = (key, m)
            elif output_frame >= 19:
                held = memory.get((bank, address))
                if held != (key, m - 1):
                    faults.append(f"read of sum {key} by frame {m} at cycle {cycle} found {held}")
        return faults


# Register file and APB

class RegisterFile:
    def __init__(self):
        self.carrier_en = 0
        self.out_gain = OUT_GAIN_RESET


def cfg_address(carrier, bank, high):
    return 0x100 + 16 * carrier + 8 * bank + 4 * high


def coef_address(word):
    return 0x400 + 4 * word


# Whole block

class Block:
    """Memories kept across core resets, and the run of a stimulus list."""

    def __init__(self, stepping="a"):
        if stepping not in STEPPINGS:
            raise ValueError(f"unknown stepping {stepping}")
        self.stepping = stepping
        self.race_margin = stepping != B1
        self.symbols = SymbolBuffer()
        self.context = ContextMemory()
        self.pfb = FilterBank()
        self.outputs = []
        self.writes = []
        self.drops = []

    # Register access

    def apb_access(self, core, event):
        write = event.kind == APB_WRITE
        address = event.a
        data = event.d & 0xFFFFFFFF

        if address == 0x000:
            if write:
                return 0, 0
            return 0, ID_VALUE
        if address == 0x004:
            if write:
                if data & 4:
                    core.sequencer.sticky_drop = 0

                # Clear bit 4 unless a word is dropped at the same edge (B1)
                if self.stepping == B1 and data & 16 and not core.burst.dropped_at(core.edge):
                    core.burst.sticky_drop = 0
                return 0, 0
            status = core.ts_bank | (core.sequencer.window_closed(core.edge) << 1)
            status |= core.sequencer.sticky_drop << 2 | 1 << 3

            # Read bit 4 as it was before this edge (B1)
            if self.stepping == B1:
                status |= core.burst.sticky_before << 4
            return 0, status
        if address == 0x008:
            if write:
                core.regs.carrier_en = data & 0xFFFF
                return 0, 0
            return 0, core.regs.carrier_en
        if address == 0x00C:
            if write:
                core.regs.out_gain = data & 0xFFFF
                return 0, 0
            return 0, core.regs.out_gain
        if 0x100 <= address < 0x200 and address % 4 == 0:
            carrier = (address - 0x100) // 16
            bank = (address >> 3) & 1
            high = (address >> 2) & 1
            if write:
                if core.sequencer.window_closed(core.edge) or bank == core.ts_bank:
                    return 1, 0
                if high:
                    self.context.write_hi(carrier, bank, data)
                else:
                    self.context.write_lo(carrier, bank, data)
                return 0, 0
            value = self.context.read_hi(carrier, bank) if high else self.context.read_lo(carrier, bank)
            return 0, value
        if 0x400 <= address < 0x400 + 4 * COEF_WORDS and address % 4 == 0:
            word = (address - 0x400) // 4
            if write:
                event.changed = self.pfb.coef_words[word] != data
                self.pfb.coef_words[word] = data
                return 0, 0
            return 0, self.pfb.coef_words[word]
        return 1, 0

    # Simulation

    def run(self, events):
        """Run the stimulus; fills APB flags and returns the output samples."""
        events = sorted(events, key=lambda item: (item.epoch, item.edge))
        epochs = {}
        for event in events:
            epochs.setdefault(event.epoch, []).append(event)
        self.epoch_base = {0: 0}
        self.last_apb_end = 0
        self.strobes = []
        outputs = []
        for epoch in sorted(epochs):
            outputs += self.run_epoch(epoch, epochs[epoch])
        self.outputs = outputs
        return outputs

    def absolute(self, epoch, edge):
        return self.epoch_base[epoch] + edge

    def run_epoch(self, epoch, events):
        core = Core(self, epoch)
        final = [event for event in events if event.kind in (CORE_RESET, END)]
        if len(final) != 1:
            raise CaseError(f"epoch {epoch} needs exactly one core reset or end")
        stop = final[0]
        late = [event for event in events if event.edge > stop.edge]
        if late:
            raise CaseError(f"events after the end of epoch {epoch}: {late[0]}")
        apb = [event for event in events if event.kind in (APB_WRITE, APB_READ)]
        apb_resets = [event for event in events if event.kind == APB_RESET]
        self.schedule_apb(epoch, apb, stop, apb_resets)
        by_edge = {}
        for event in events:
            by_edge.setdefault(event.edge, []).append(event)
        for edge in range(stop.edge + 1):
            core.step(edge, by_edge.get(edge, []))
        core.finish(stop)
        self.writes += [(epoch, *write) for write in core.burst.writes]
        self.drops += [(epoch, *drop) for drop in core.burst.drops]
        if stop.kind == CORE_RESET:
            self.epoch_base[epoch + 1] = self.absolute(epoch, stop.edge) + RESET_GAP
        return core.outputs

    def schedule_apb(self, epoch, apb, stop, apb_resets):
        """Give every transfer its window [lo, hi] of possible effect and an effect edge."""
        base = self.epoch_base[epoch]

        # Leave room for a transfer of the testbench itself after every reset
        self.last_apb_end = max(self.last_apb_end, base) + APB_BOUND
        releases = sorted(self.absolute(epoch, reset.edge)
                          + (RESPONSE_RELEASE if reset.flags & AT_RESPONSE else 12) for reset in apb_resets)

        for event in apb:
            lo = self.absolute(epoch, event.edge)
            while releases and releases[0] <= lo:
                self.last_apb_end = max(self.last_apb_end, releases.pop(0)) + APB_BOUND
            hi = max(lo, self.last_apb_end) + APB_BOUND
            self.last_apb_end = hi
            event.lo = lo
            event.hi = hi
            reset_edge = self.absolute(epoch, stop.edge) if stop.kind == CORE_RESET else None
            if reset_edge is not None and hi >= reset_edge - 2:
                if lo < reset_edge - 2:
                    raise CaseError(f"transfer {event} may or may not finish before the core reset")
                event.fate = "reset"
            elif lo < base + F0 + 8:
                if hi > base + F0 - 8:
                    raise CaseError(f"transfer {event} may or may not see the core running")
                event.fate = "idle"
            else:
                event.fate = "normal"
            event.effect = hi - base
            for reset in apb_resets:
                start = self.absolute(epoch, reset.edge)
                if reset.flags & AT_RESPONSE:
                    # Only a read may be cut and run again, and it must be the one on the bus
                    if lo == start and event.kind == APB_READ:
                        continue
                    if lo < start + RESPONSE_RELEASE and hi > start - 2:
                        raise CaseError(f"transfer {event} open at the APB reset at edge {reset.edge}")
                elif lo < start + 12 and hi > start - 2:
                    raise CaseError(f"transfer {event} open at the APB reset at edge {reset.edge}")


class Core:
    """State of one epoch, stepped one core edge at a time."""

    def __init__(self, block, epoch):
        self.block = block
        self.epoch = epoch
        self.edge = -1
        self.sequencer = FrameSequencer()
        self.burst = BurstInput(block.symbols, block.stepping)
        self.modulator = Modulator(block.context, block.symbols)
        self.samples = SampleFile()
        self.remapper = Remapper(block.context)
        self.regs = RegisterFile()
        self.ts_bank = 0
        block.pfb.reset()
        self.ifft_in = {}
        self.ifft_out = {}
        self.filter_out = {}
        self.outputs = []
        self.apb_waiting = []
        self.applied = []
        self.pending_enables = []
        self.marks = {"window": [], "strobe": [], "bank": [], "drop": [], "output_zero": {}, "frame_zero": {}}

    def step(self, edge, events):
        self.edge = edge
        block = self.block

        # Sample the strobe
        for event in events:
            if event.kind == STROBE:
                strobe = self.sequencer.see_strobe(edge)
                event.taken = strobe is not None
                self.marks["strobe"].append(edge + 1)
                if strobe is not None:
                    self.marks["window"] += [edge + 1, strobe.window_open]
                    self.marks["bank"].append(strobe.sweep_edge)
                    self.pending_enables.append(strobe)
                else:
                    self.sequencer.sticky_drop = 1
                block.strobes.append((self.epoch, edge, event.taken))

        # Latch the enables one edge after the strobe
        for strobe in list(self.pending_enables):
            if edge == strobe.seen + 1:
                self.remapper.schedule(strobe.seen + 4, self.regs.carrier_en)
                self.pending_enables.remove(strobe)

        # Open the write window
        # The opening edge W still counts when a strobe seen at W - 1 has
        # closed the window again.
        if any(strobe.window_open == edge for strobe in self.sequencer.taken):
            self.burst.open_window(self.ts_bank, edge, not self.sequencer.window_closed(edge))

        # Modulator pass
        offset = edge - F0 - SWEEP_OFFSET
        if offset >= 0 and offset % FRAME % 22 == 0:
            sample_frame = offset // FRAME
            carrier = offset % FRAME // 22
            if sample_frame >= 2:
                strobe = self.sequencer.boundary_for(sample_frame)
                if carrier == 0 and strobe is not None:
                    self.ts_bank ^= 1
                sample, _ = self.modulator.one_pass(
                    carrier, self.ts_bank, strobe is not None, 65 * strobe.delta if strobe else 0)
                self.samples.write(sample_frame % 2, carrier, sample, sample_frame)

        # IFFT load
        self.remapper.update(edge)
        if edge >= F0:
            frame, cycle = divmod(edge - F0, FRAME)
            step = STEP_AT_CYCLE.get(cycle)
            if step is not None:
                bank = frame % 2
                if frame >= 2 and any(self.samples.frame_of[bank][c] != frame for c in range(CARRIERS)):
                    raise AssertionError("sample file out of step")
                words = self.ifft_in.setdefault(frame, [(0, 0)] * BINS)
                words[load_bin(step)] = self.remapper.load_sample(frame, step, self.samples.banks[bank])
                if step == 63:
                    v_re = [value[0] for value in words]
                    v_im = [value[1] for value in words]
                    self.ifft_out[frame] = Ifft.transform(v_re, v_im)
                    del self.ifft_in[frame]

            # Filter bank
            if cycle == 0:
                if frame >= 1:
                    x_re, x_im = self.ifft_out.pop(frame - 1)
                    self.marks["frame_zero"][frame] = not (np.any(x_re) or np.any(x_im))
                    self.filter_out[frame] = block.pfb.process(frame - 1, x_re, x_im)
                else:
                    self.marks["frame_zero"][frame] = True
                    self.filter_out[frame] = [(0, 0)] * 32

            # Output stage
            position = edge - F0 - K_OUT
            if position >= 0 and position % FRAME % SLOT == 0:
                out_frame, q = position // FRAME, position % FRAME // SLOT
                y_i, y_q = self.filter_out[out_frame][q]
                gain = self.regs.out_gain
                value = (sat16((y_i * gain + 2048) >> 12), sat16((y_q * gain + 2048) >> 12))
                self.outputs.append((self.epoch, edge, value[0], value[1]))
                self.marks["output_zero"][edge] = (y_i == 0 and y_q == 0)
                if q == 31:
                    del self.filter_out[out_frame]

        # Burst input
        for event in events:
            if event.kind == BURST:
                self.burst.offer(event)
        self.burst.step(edge, not self.sequencer.window_closed(edge))
        if self.burst.dropped_at(edge):
            self.marks["drop"].append(edge)

        # APB transfers take effect at the end of their window
        for event in events:
            if event.kind in (APB_WRITE, APB_READ):
                self.apb_waiting.append(event)
        for event in list(self.apb_waiting):
            if event.fate != "normal":
                continue
            if event.effect <= edge:
                self.apb_waiting.remove(event)
                self.apply_apb(event)

    def apply_apb(self, event):
        error, value = self.block.apb_access(self, event)
        event.pslverr = error
        event.prdata = value
        self.applied.append(event)

    def finish(self, stop):
        edge = stop.edge
        if stop.kind == CORE_RESET and self.burst.pending():
            raise CaseError(f"burst word held or offered at the core reset of epoch {self.epoch}")

        # Burst words must not race the closing window
        # A late word whose first write edge comes three or more edges after
        # the strobe waits for the next window whatever the exact closing edge.
        # B1 gives the exact edges of a late word, so its cases may place
        # words right at the strobe.
        guarded = self.sequencer.taken if self.block.race_margin else []
        for strobe in guarded:
            for accepted, carrier, count in self.burst.accepts:
                if strobe.seen - 24 <= accepted <= strobe.seen and count < 5:
                    if next_write_edge(accepted) >= strobe.seen + 3:
                        continue
                    raise CaseError(f"burst word accepted at edge {accepted} races the strobe at {strobe.seen}")
            for written, carrier, *_ in self.burst.writes:
                if strobe.seen - 24 <= written <= strobe.seen:
                    raise CaseError(f"burst word written at edge {written} races the strobe at {strobe.seen}")

        # Transfers that the reset meets
        for event in self.apb_waiting:
            if event.fate in ("reset", "idle"):
                event.pslverr = 1
                event.prdata = 0
                if event.kind == APB_WRITE and event.fate == "reset":
                    self.check_harmless(event)
            else:
                raise CaseError(f"transfer {event} has not ended at edge {edge}")

        # Keep output samples away from the reset edge
        if stop.kind == CORE_RESET:
            for sample in self.outputs[-3:]:
                if sample[1] >= edge - 2:
                    raise CaseError(f"output sample at edge {sample[1]} too close to the core reset")

        for event in self.applied:
            self.check_apb(event)

    def check_apb(self, event):
        """Refuse a transfer whose outcome could change within its window."""
        base = self.block.epoch_base[self.epoch]
        lo, hi = event.lo - base, event.hi - base
        address = event.a
        write = event.kind == APB_WRITE
        marks = []
        reach = hi
        if 0x100 <= address < 0x200 and write:
            marks = self.marks["window"]
        elif address == 0x004 and not write:
            marks = self.marks["strobe"] + self.marks["window"] + self.marks["bank"] + self.marks["drop"]
        elif address == 0x004 and event.d & 16:
            marks = self.marks["drop"]
        elif address == 0x008 and write:
            marks = self.marks["strobe"]
            reach = hi + 16
        for mark in marks:
            if lo - 2 <= mark <= reach + 2:
                raise CaseError(f"transfer {event} meets a state change at edge {mark}")

        # OUT_GAIN and coefficient changes must not move any output
        if address == 0x00C and write:
            for sample_edge, zero in self.marks["output_zero"].items():
                if lo <= sample_edge <= hi + 16 and not zero:
                    raise CaseError(f"OUT_GAIN write {event} meets a nonzero sample")
        if 0x400 <= address < 0x400 + 4 * COEF_WORDS and write and getattr(event, "changed", False):
            for frame, zero in self.marks["frame_zero"].items():
                start = frame_start(frame)
                if start - FRAME <= hi and start + FRAME >= lo and not zero:
                    raise CaseError(f"coefficient write {event} meets nonzero filter data")

    def check_harmless(self, event):
        address = event.a
        if address in (0x008, 0x00C, 0x004):
            return
        if 0x100 <= address < 0x200:
            carrier = (address - 0x100) // 16
            bank = (address >> 3) & 1
            high = (address >> 2) & 1
            current = (self.block.context.read_hi(carrier, bank) if high
                       else self.block.context.read_lo(carrier, bank))
            if current == event.d:
                return
        if 0x400 <= address < 0x400 + 4 * COEF_WORDS:
            if self.block.pfb.coef_words[(address - 0x400) // 4] == event.d:
                return
        raise CaseError(f"transfer {event} in flight at the core reset may change a memory")
