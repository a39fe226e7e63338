# -----------------------------------------------------------------------------
# rfi_detect_model.py
# Reference model of the detector and arrival tracker
# -----------------------------------------------------------------------------

import copy

MASK32 = 0xFFFFFFFF
SIGN32 = 0x80000000

POWER_WINDOW = 16
FLOOR_FULL = (1 << 25) - 1
BLOCK_MIN_START = (1 << 31) - 1
THRESH_FULL = (1 << 33) - 1
REARM_MIN = 32

# samples from the epoch-end sample to the first sample compared with new thresholds
THRESH_LATENCY = 18

# tracker slot states
IDLE = 0
ACQ = 1
TRACK = 2
WAIT = 3

# update unit operations
OP_MATCH = 0
OP_ACQUIRE = 1
OP_MISS = 2

COOL_CYCLES = 4

RESET_VALUES = {
    "CTRL": 0x00000000,
    "THRESH": 0x00001420,
    "DETECT": 0x00402006,
    "TRACK_TOL": 0x00000040,
    "SLOT_ACTIVE": 0x00,
}


def magnitude(i, q):
    a = abs(i)
    b = abs(q)
    return max(a, b) + (min(a, b) >> 1)


def square(m):
    high = m >> 5
    low = m & 31
    return (high * high << 10) + (high * low << 6) + low * low


def in_window(t, lo, hi):
    return ((t - lo) & MASK32) < SIGN32 and ((hi - t) & MASK32) < SIGN32


def expired(t, hi):
    return ((hi - t) & MASK32) >= SIGN32


def lowest(mask):
    for s in range(8):
        if mask >> s & 1:
            return s
    return None


# -----------------------------------------------------------------------------
# Tracker
# -----------------------------------------------------------------------------

class Tracker:

    def __init__(self, tol, pri, rot, dwell):
        self.tol = tol
        self.pri = pri
        self.rot = rot
        self.dwell = dwell
        self.state = [IDLE] * 8
        self.lo = [0] * 8
        self.hi = [0] * 8
        self.burst = [0] * 8
        self.cool = [0] * 8
        self.acq_pointer = 0
        self.unit_count = 0
        self.unit_slot = 0
        self.unit_result = None
        self.pending = None

    def busy(self, s):
        if self.unit_count >= 1 and self.unit_slot == s:
            return True
        if self.pending is not None and self.pending[1] == s:
            return True
        return self.cool[s] > 0

    def window_flag(self, t):
        flag = False
        for s in range(8):
            if self.state[s] in (ACQ, TRACK) and not self.busy(s):
                flag = flag or in_window(t, self.lo[s], self.hi[s])
        return flag

    def decide(self, t):
        # slot choice for a trigger at sample time t, without side effects
        eligible_track = 0
        eligible_acq = 0
        for s in range(8):
            if self.state[s] == IDLE or self.busy(s):
                continue
            if not in_window(t, self.lo[s], self.hi[s]):
                continue
            if self.state[s] == ACQ:
                eligible_acq |= 1 << s
            else:
                eligible_track |= 1 << s

        if eligible_track:
            s = lowest(eligible_track)
            return s, True, (OP_MATCH, s, t, self.state[s])
        if eligible_acq:
            s = lowest(eligible_acq)
            return s, True, (OP_MATCH, s, t, ACQ)

        configured = 0
        candidates = 0
        for s in range(8):
            if self.pri[s] != 0:
                configured |= 1 << s
                if self.state[s] == IDLE and not self.busy(s):
                    candidates |= 1 << s
        if candidates:
            for k in range(8):
                s = (self.acq_pointer + k) & 7
                if candidates >> s & 1:
                    return s, False, (OP_ACQUIRE, s, t, IDLE)
        if configured:
            return lowest(configured), False, None
        return 0, False, None

    def result(self, op):
        kind, s, d, from_state = op
        tol = self.tol
        if kind in (OP_MATCH, OP_ACQUIRE):
            centre = (d + self.pri[s]) & MASK32
            new_state = ACQ if kind == OP_ACQUIRE else TRACK
            burst = d if from_state in (IDLE, WAIT) else self.burst[s]
            return (3, new_state, (centre - tol) & MASK32, (centre + tol) & MASK32, burst)
        if from_state != TRACK:
            return (1, IDLE, self.lo[s], self.hi[s], self.burst[s])
        centre = (self.lo[s] + tol + self.pri[s]) & MASK32
        offset = (centre - self.burst[s]) & MASK32
        if offset < self.dwell[s]:
            return (6, TRACK, (centre - tol) & MASK32, (centre + tol) & MASK32, self.burst[s])
        centre = (self.burst[s] + self.rot[s]) & MASK32
        half = self.dwell[s] + tol
        return (6, WAIT, (centre - half) & MASK32, (centre + half) & MASK32, self.burst[s])

    def cycle(self, t, trigger, clear):
        # one clock at the decision stage for the sample with time t
        if clear:
            self.state = [IDLE] * 8
            self.cool = [0] * 8
            self.acq_pointer = 0
            self.unit_count = 0
            self.pending = None
            return None

        output = None
        trigger_op = None
        if trigger:
            slot, matched, trigger_op = self.decide(t)
            output = (slot, matched)

        expired_flags = [expired(t, self.hi[s]) for s in range(8)]
        free = self.unit_count <= 1
        start = None
        pending = self.pending
        if self.pending is not None:
            if free:
                start = self.pending
                pending = trigger_op
            else:
                assert trigger_op is None
        elif trigger_op is not None:
            if free:
                start = trigger_op
            else:
                pending = trigger_op
        elif free:
            s = t & 7
            if self.state[s] != IDLE and not self.busy(s) and expired_flags[s]:
                start = (OP_MISS, s, t, self.state[s])

        # end-of-cycle register updates
        for s in range(8):
            if self.cool[s]:
                self.cool[s] -= 1
        if self.unit_count == 1:
            s = self.unit_slot
            _, self.state[s], self.lo[s], self.hi[s], self.burst[s] = self.unit_result
            self.cool[s] = COOL_CYCLES
        if start is not None:
            self.unit_result = self.result(start)
            self.unit_count = self.unit_result[0]
            self.unit_slot = start[1]
        elif self.unit_count:
            self.unit_count -= 1
        self.pending = pending
        if trigger_op is not None and trigger_op[0] == OP_ACQUIRE:
            self.acq_pointer = (trigger_op[1] + 1) & 7
        return output


# -----------------------------------------------------------------------------
# Detector and tracker
# -----------------------------------------------------------------------------

class DetectorTracker:

    def __init__(self, regs):
        values = dict(RESET_VALUES)
        values.update({k: v for k, v in regs.items() if v is not None})

        thresh = values["THRESH"]
        detect = values["DETECT"]
        self.t_normal = thresh & 0xFF
        self.t_window = thresh >> 8 & 0xFF
        self.floor_shift = min(max(detect & 0xF, 4), 10)
        self.rearm = max(detect >> 8 & 0xFF, REARM_MIN)
        self.floor_min = detect >> 16 & 0xFFFF
        tol = values["TRACK_TOL"] & 0xFFFF
        self.active = values["SLOT_ACTIVE"] & 0xFF

        pri = [v & 0xFFFFFF for v in values.get("SLOT_PRI", [0] * 8)]
        rot = [v & 0x3FFFFFFF for v in values.get("SLOT_ROT", [0] * 8)]
        dwell = [v & 0xFFFFFF for v in values.get("SLOT_DWELL", [0] * 8)]
        self.tracker = Tracker(tol, pri, rot, dwell)

        # power window
        self.history = [0] * POWER_WINDOW
        self.power = 0

        # noise floor; a change of FLOOR_SHIFT breaks the block of the next sample
        self.shift_changed = False
        self.block_sum = 0
        self.block_ok = False
        self.block_min = BLOCK_MIN_START
        self.epoch_ok = False
        self.floor = FLOOR_FULL
        self.thresh_normal = THRESH_FULL
        self.thresh_window = THRESH_FULL
        self.thresh_queue = []

        # arming
        self.armed = True
        self.below = 0

        self.index = 0
        self.previous_time = None
        self.recent = []
        self.in_window = False

    # -------------------------------------------------------------------------
    # Registers written while running
    # -------------------------------------------------------------------------

    def set_regs(self, regs):
        """Takes the fields of a configuration change; floor, power window and
        tracker state stay."""
        fresh = DetectorTracker(regs)
        for name in ("t_normal", "t_window", "rearm", "floor_min", "active"):
            setattr(self, name, getattr(fresh, name))
        for name in ("tol", "pri", "rot", "dwell"):
            setattr(self.tracker, name, getattr(fresh.tracker, name))
        if fresh.floor_shift != self.floor_shift:
            self.floor_shift = fresh.floor_shift
            self.shift_changed = True

    # -------------------------------------------------------------------------
    # Front end
    # -------------------------------------------------------------------------

    def _sample_power(self, h_i, h_q, v_i, v_q, valid):
        if not valid:
            return 0
        return square(magnitude(h_i, h_q)) + square(magnitude(v_i, v_q))

    def _floor_step(self, time, p, time_set):
        # The block that holds the first sample after a TIME_SET or after a
        # change of FLOOR_SHIFT is incomplete. An epoch with an incomplete
        # block leaves the floor alone, so a floor that is loaded comes from
        # eight blocks of one size and is scaled by the shift they closed with.
        shift = self.floor_shift
        broken = time_set or self.shift_changed
        self.shift_changed = False
        block_mask = (1 << shift) - 1
        epoch_mask = (1 << (shift + 3)) - 1
        total = self.block_sum + p
        block_end = (time & block_mask) == block_mask
        epoch_end = (time & epoch_mask) == epoch_mask
        block_valid = self.block_ok and not broken

        if not block_end:
            self.block_sum = total
            self.block_ok = self.block_ok and not broken
            return
        self.block_sum = 0
        self.block_ok = True

        smallest = min(self.block_min, total) if block_valid else self.block_min
        epoch_valid = self.epoch_ok and block_valid
        if not epoch_end:
            self.block_min = smallest
            self.epoch_ok = epoch_valid
            return
        self.block_min = BLOCK_MIN_START
        self.epoch_ok = True
        if epoch_valid:
            floor = max(smallest >> (shift - 4), self.floor_min)
            self.floor = floor
            self.thresh_queue.append((self.index + THRESH_LATENCY,
                                      floor * self.t_normal, floor * self.t_window))

    # -------------------------------------------------------------------------
    # One sample
    # -------------------------------------------------------------------------

    def step(self, time, h_i, h_q, v_i, v_q, valid, trig_enable, time_set=None):
        time &= MASK32
        if time_set is None:
            time_set = self.previous_time is not None and time != (self.previous_time + 1) & MASK32
        self.previous_time = time

        p = self._sample_power(h_i, h_q, v_i, v_q, valid)
        self.power += p - self.history[self.index % POWER_WINDOW]
        self.history[self.index % POWER_WINDOW] = p
        self._floor_step(time, p, time_set)

        while self.thresh_queue and self.thresh_queue[0][0] <= self.index:
            _, self.thresh_normal, self.thresh_window = self.thresh_queue.pop(0)

        # window flag for this sample, taken two decision cycles earlier
        tracker = self.tracker
        self.in_window = tracker.window_flag(time)
        if len(self.recent) >= 2:
            old_time, old_trigger, old_clear = self.recent[-2]
            tracker.cycle(old_time, old_trigger, old_clear)

        # threshold and rearm
        threshold = self.thresh_window if self.in_window else self.thresh_normal
        above = 8 * self.power > threshold
        trigger = False
        if self.armed:
            if above:
                self.armed = False
                self.below = 0
                trigger = bool(trig_enable)
        elif above:
            self.below = 0
        elif self.below == self.rearm - 1:
            self.armed = True
            self.below = 0
        else:
            self.below += 1

        self.recent.append((time, trigger, time_set))
        if len(self.recent) > 2:
            self.recent.pop(0)
        self.index += 1

        if not trigger:
            return None

        # the slot decision is two cycles ahead of the tracker state kept here
        ahead = copy.deepcopy(tracker)
        if len(self.recent) >= 2:
            ahead.cycle(*self.recent[-2])
        slot, matched, _ = ahead.decide(time)
        return {
            "det_time": time,
            "t0": (time - 32) & MASK32,
            "slot": slot,
            "matched": matched,
            "slot_ok": bool(self.active >> slot & 1),
        }
