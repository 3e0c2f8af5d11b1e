WORD = 24
COEFF_LOW = -32 << 16
COEFF_HIGH = (32 << 16) - 1
FREQ_LOW = -(1 << 19)
FREQ_HIGH = (1 << 19) - 1
RESIDUE_LOW = -4096
RESIDUE_HIGH = 4095

ADDR_ID = 0x00
ADDR_CONTROL = 0x01
ADDR_CDR_GAIN = 0x02
ADDR_LMS_STEP = 0x03
ADDR_TAP1 = 0x04
ADDR_LEVEL = 0x07
ADDR_EYE_CONFIG = 0x08
ADDR_PHASE = 0x09
ADDR_FREQ = 0x0A
ADDR_EYE_POINT = 0x0B

RESET_VALUES = {
    ADDR_CONTROL: 0x3,
    ADDR_CDR_GAIN: 0x36,
    ADDR_LMS_STEP: 0x66,
    ADDR_LEVEL: 16,
    ADDR_EYE_CONFIG: 0x1006,
    ADDR_PHASE: 0,
    ADDR_FREQ: 0,
    ADDR_EYE_POINT: 0,
}


def saturate(value, low, high):
    if value < low:
        return low
    if value > high:
        return high
    return value


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def unpack_word(bus):
    return [signed(bus >> (6 * i), 6) for i in range(WORD)]


def pack_word(samples):
    bus = 0
    for i, sample in enumerate(samples):
        bus |= (sample & 0x3F) << (6 * i)
    return bus


def pack_decisions(decisions):
    bits = 0
    for i, decision in enumerate(decisions):
        if decision > 0:
            bits |= 1 << i
    return bits


def serial_decisions(samples, taps, history=None):
    """d[n] = +1 exactly when x[n] >= sum of h_j * d[n-j]."""
    state = list(history) if history else [-1] * len(taps)
    decisions = []
    for sample in samples:
        threshold = sum(h * d for h, d in zip(taps, state))
        decision = 1 if sample >= threshold else -1
        decisions.append(decision)
        state = [decision] + state[:-1]
    return decisions


class Word:
    __slots__ = ("tag", "x", "y", "taps", "decisions", "phase_sum", "tap_sums",
                 "level_sum", "mismatches", "error", "phase_error")

    def __init__(self, tag, x, y):
        self.tag = tag
        self.x = x
        self.y = y


class Lane:
    def __init__(self, taps=2, coefficient_delay=0, lms_precursor=False):
        if taps not in (1, 2, 3):
            raise ValueError("TAPS must be 1, 2 or 3")
        self.TAPS = taps
        self.lms_precursor = lms_precursor
        self.depth = 8 if taps < 3 else 9
        self.coefficient_delay = coefficient_delay
        self.reset()

    # lane reset
    def reset(self):
        taps = self.TAPS
        for addr in (ADDR_CONTROL, ADDR_CDR_GAIN, ADDR_LMS_STEP, ADDR_EYE_CONFIG):
            self._apply_write(addr, RESET_VALUES[addr])

        self.tap_acc = [0] * taps
        self.level_acc = 16 << 16
        self.word_steps = (self.tap_step, self.level_step)
        thresholds = ((0,) * taps, 16, -32)
        self.thresholds = thresholds
        self.threshold_copy = thresholds

        self.freq = 0
        self.proportional = 0
        self.residue = 0
        self.code = 0
        self.mon_code = 0

        self.stages = [None] * self.depth
        self.last_decisions = [-1] * taps
        self.dec_data = 0
        self.dec_valid = 0
        self.edge = 0
        self.pending = None
        self.pending_coefficient = None

        self.running = 0
        self.eye_phase = 0
        self.eye_offset = 0
        self.point_start = 0
        self.eye_count = 0
        self.eye_done = False
        self.offered = False
        self.result_valid = 0
        self.result = (0, 0, 0)

    # outputs
    @property
    def phy_phase(self):
        return self.code

    @property
    def phy_mon_phase(self):
        return self.mon_code

    @property
    def taps(self):
        return [acc >> 16 for acc in self.tap_acc]

    @property
    def level(self):
        return self.level_acc >> 16

    # register map
    def register_value(self, addr):
        """Value of a register as a read returns it, or None when the read fails."""
        taps = self.TAPS
        if addr == ADDR_ID:
            return 0x44460000 | taps
        if addr == ADDR_CONTROL:
            return self.cdr_run | self.lms_run << 1 | self.eye_run << 2
        if addr == ADDR_CDR_GAIN:
            return self.kp | self.ki << 4
        if addr == ADDR_LMS_STEP:
            return self.tap_step | self.level_step << 4
        if ADDR_TAP1 <= addr < ADDR_TAP1 + taps:
            return (self.tap_acc[addr - ADDR_TAP1] >> 16) & 0xFFFFFFFF
        if addr == ADDR_LEVEL:
            return (self.level_acc >> 16) & 0xFFFFFFFF
        if addr == ADDR_EYE_CONFIG:
            return self.dwell | self.settle << 8
        if addr == ADDR_PHASE:
            return self.code
        if addr == ADDR_FREQ:
            return self.freq & 0xFFFFFFFF
        if addr == ADDR_EYE_POINT:
            return self.eye_offset | self.eye_phase << 8 | self.running << 16
        return None

    def writable(self, addr):
        taps = self.TAPS
        return (addr in (ADDR_CONTROL, ADDR_CDR_GAIN, ADDR_LMS_STEP, ADDR_LEVEL,
                         ADDR_EYE_CONFIG, ADDR_PHASE)
                or ADDR_TAP1 <= addr < ADDR_TAP1 + taps)

    def access(self, write, addr, wdata=0):
        """Register access seen by the lane at the next edge. Returns (error, rdata)."""
        addr &= 0xFF
        if write:
            if not self.writable(addr):
                return True, 0
            self.pending = (addr, wdata & 0xFFFFFFFF)
            return False, 0
        value = self.register_value(addr)
        if value is None:
            return True, 0
        return False, value

    def write(self, addr, wdata):
        error, _ = self.access(True, addr, wdata)
        return error

    def read(self, addr):
        return self.access(False, addr)

    def settle_access(self):
        """Carry out a pending write at once, as a transaction-level caller needs."""
        if self.pending is None:
            return
        addr, wdata = self.pending
        self.pending = None
        self._apply_write(addr, wdata)
        if ADDR_TAP1 <= addr < ADDR_TAP1 + self.TAPS:
            self.tap_acc[addr - ADDR_TAP1] = signed(wdata, 6) << 16
        elif addr == ADDR_LEVEL:
            self.level_acc = signed(wdata, 6) << 16
        elif addr == ADDR_PHASE:
            self.code = wdata & 127
            self.residue = 0

    def _apply_write(self, addr, wdata):
        if addr == ADDR_CONTROL:
            self.cdr_run = wdata & 1
            self.lms_run = wdata >> 1 & 1
            self.eye_run = wdata >> 2 & 1
        elif addr == ADDR_CDR_GAIN:
            self.kp = wdata & 7
            self.ki = wdata >> 4 & 7
        elif addr == ADDR_LMS_STEP:
            self.tap_step = wdata & 15
            self.level_step = wdata >> 4 & 15
        elif addr == ADDR_EYE_CONFIG:
            self.dwell = wdata & 31
            self.settle = wdata >> 8 & 255

    def _slice(self, word, before):
        taps = self.TAPS
        slicer_taps, slicer_level, slicer_offset = self.threshold_copy
        if before is not None:
            state = before.decisions[::-1][:taps]
            p_before = before.phase_error[-1]
        else:
            state = [-1] * taps
            p_before = -1
        d_before = state[0]
        error = []
        phase_error = []
        tap_sums = [0] * taps
        level_sum = 0
        phase_sum = 0
        mismatches = 0
        decisions = word.decisions
        for i, (sample, monitor_sample, decision) in enumerate(zip(word.x, word.y, decisions)):
            feedback = 0
            for h, d in zip(slicer_taps, state):
                feedback += h * d
            partial = feedback - slicer_taps[0] * state[0]
            base = slicer_level * decision
            p = 1 if sample >= base + partial else -1
            m = 1 if monitor_sample >= slicer_offset + feedback else -1
            phase_error.append(p)
            if not self.lms_precursor:
                e = 1 if sample >= base + feedback else -1
                error.append(e)
                level_sum += e * decision
                for j in range(taps):
                    tap_sums[j] += e * state[j]
            elif i + 1 < len(decisions):
                # release 1.2: h1 also taken off for d[n+1]; the last symbol of a word is left out
                e = 1 if sample >= base + feedback + slicer_taps[0] * decisions[i + 1] else -1
                error.append(e)
                level_sum += e * decision
                for j in range(taps):
                    tap_sums[j] += e * state[j]
            else:
                error.append(0)
            phase_sum += p * d_before - p_before * decision
            if m != decision:
                mismatches += 1
            p_before = p
            d_before = decision
            state = [decision] + state[:-1]
        word.error = error
        word.phase_error = phase_error
        word.phase_sum = phase_sum
        word.tap_sums = tap_sums
        word.level_sum = level_sum
        word.mismatches = mismatches

    # one rising edge of clk_lane
    def step(self, data, mon, result_ready=True):
        """data and mon are lists of 24 samples (or 144-bit integers) on the ports before the edge."""
        if isinstance(data, int):
            data = unpack_word(data)
        if isinstance(mon, int):
            mon = unpack_word(mon)
        taps = self.TAPS
        self.edge += 1
        edge = self.edge
        stages = self.stages
        depth = self.depth
        slicer_taps, slicer_level, slicer_offset = self.threshold_copy

        # S9 residue and code, from the S8 registers
        code = self.code
        residue = self.residue
        if self.cdr_run:
            total = residue + self.proportional + (self.freq >> 8)
            if total >= 4096:
                code = (code + 1) & 127
                total -= 4096
            elif total < -4096:
                code = (code - 1) & 127
                total += 4096
            residue = saturate(total, RESIDUE_LOW, RESIDUE_HIGH)

        # S8 loop filter, accumulators and eye count
        word7 = stages[depth - 1]
        if word7 is not None:
            phase_sum = word7.phase_sum
            tap_sums = word7.tap_sums
            level_sum = word7.level_sum
            mismatches = word7.mismatches
            tag7 = word7.tag
        else:
            phase_sum = 0
            tap_sums = [0] * taps
            level_sum = 0
            mismatches = 0
            tag7 = None
        freq = self.freq
        proportional = self.proportional
        if self.cdr_run:
            freq = saturate(freq + (phase_sum << self.ki), FREQ_LOW, FREQ_HIGH)
            proportional = phase_sum << self.kp
        tap_acc = self.tap_acc
        level_acc = self.level_acc
        # the word sums are shifted by their steps at S7, one edge before they are added
        steps_now = (self.tap_step, self.level_step)
        if self.lms_run:
            tap_acc = [saturate(acc + (total << self.word_steps[0]), COEFF_LOW, COEFF_HIGH)
                       for acc, total in zip(tap_acc, tap_sums)]
            level_acc = saturate(level_acc + (level_sum << self.word_steps[1]),
                                 COEFF_LOW, COEFF_HIGH)
        else:
            tap_acc = list(tap_acc)
        self.word_steps = steps_now

        # eye monitor
        running = self.running
        eye_phase = self.eye_phase
        eye_offset = self.eye_offset
        point_start = self.point_start
        eye_count = self.eye_count
        eye_done = self.eye_done
        offered = self.offered
        transfer = self.result_valid and result_ready
        slot_free = not self.result_valid or transfer
        result_valid = self.result_valid and not transfer
        result = self.result
        if not self.eye_run:
            running = 0
            eye_done = False
            offered = False
            eye_count = 0
        elif not running:
            running = 1
            eye_phase = 0
            eye_offset = 0
            point_start = edge
            eye_count = 0
            eye_done = False
            offered = False
        elif offered:
            if transfer:
                eye_offset = (eye_offset + 1) & 63
                if eye_offset == 0:
                    eye_phase = (eye_phase + 1) & 63
                point_start = edge
                eye_count = 0
                eye_done = False
                offered = False
        else:
            if not eye_done:
                # skipped words are those captured after the point edge, so the window opens one later
                first = point_start + self.settle + 1
                last = first + (1 << min(self.dwell, 20)) - 1
                if tag7 is not None and first <= tag7 <= last:
                    eye_count += mismatches
                    eye_done = tag7 == last
            if eye_done and slot_free:
                result_valid = 1
                result = (eye_phase, eye_offset, eye_count)
                offered = True

        # S5 slicers and the word sums that S6 and S7 carry
        word4 = stages[depth - 4]
        if word4 is not None:
            self._slice(word4, stages[depth - 3])
            self.dec_data = pack_decisions(word4.decisions)
            self.dec_valid = 1
        else:
            self.dec_data = 0
            self.dec_valid = 0

        # S4 select by the last decisions of the word before
        word3 = stages[depth - 5]
        if word3 is not None:
            word3.decisions = serial_decisions(word3.x, word3.taps, self.last_decisions)
            self.last_decisions = word3.decisions[::-1][:taps]

        # S1 speculative slicers: thresholds taken now decide the word
        word0 = stages[0]
        if word0 is not None:
            word0.taps = slicer_taps

        # pipeline advance and S0 capture
        self.stages = [Word(edge, list(data), list(mon))] + stages[:depth - 1]

        # thresholds and their copies beside the slicers
        self.threshold_copy = self.thresholds
        self.thresholds = (tuple(acc >> 16 for acc in self.tap_acc), self.level_acc >> 16,
                           self.eye_offset - 32)

        # register writes take effect at this edge, taps, level and code after coefficient_delay edges
        coefficient = self.pending_coefficient
        self.pending_coefficient = None
        if self.pending is not None:
            addr, wdata = self.pending
            self.pending = None
            self._apply_write(addr, wdata)
            if self.coefficient_delay:
                self.pending_coefficient = (addr, wdata)
            else:
                coefficient = (addr, wdata)
        if coefficient is not None:
            addr, wdata = coefficient
            if ADDR_TAP1 <= addr < ADDR_TAP1 + taps:
                tap_acc[addr - ADDR_TAP1] = signed(wdata, 6) << 16
            elif addr == ADDR_LEVEL:
                level_acc = signed(wdata, 6) << 16
            elif addr == ADDR_PHASE:
                code = wdata & 127
                residue = 0

        # monitor interpolator code
        if self.running:
            self.mon_code = (code + 2 * (self.eye_phase - 32)) & 127
        else:
            self.mon_code = code

        self.code = code
        self.residue = residue
        self.freq = freq
        self.proportional = proportional
        self.tap_acc = tap_acc
        self.level_acc = level_acc
        self.running = running
        self.eye_phase = eye_phase
        self.eye_offset = eye_offset
        self.point_start = point_start
        self.eye_count = eye_count
        self.eye_done = eye_done
        self.offered = offered
        self.result_valid = result_valid
        self.result = result
        return transfer
