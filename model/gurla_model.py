# ------------------------------------------------------------------------------
# gurla_model.py
# Block-level reference model of Gurla-RFI
# ------------------------------------------------------------------------------

import copy
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from rfi_detect_model import RESET_VALUES, DetectorTracker
from rfi_fit_model import cancel_sample, fit_window

# ------------------------------------------------------------------------------
# Constants
# ------------------------------------------------------------------------------

LATENCY        = 1040
PRE_TRIGGER    = 32
WINDOW         = 256
SPACING        = 1300
QUEUE_ENTRIES  = 6
FIFO_RECORDS   = 8
HOLD_OFF       = 2048
RELEASE_EDGES  = 4
TIME_MASK      = 0xFFFFFFFF

FIT_WIDTH      = 12

# Edge offsets that the block does not fix at its ports. They only order a
# fitted record against unfitted ones and place a cleared window against a
# TIME_SET, and the test cases keep every such event well away from them.
HANDOVER_DELAY = 861 + 5 * FIT_WIDTH
REJECT_DELAY   = 13
COMPARE_DELAY  = 1036
RECORD_DELAY   = 2
BEAT_GAP       = 2
ORDER_MARGIN   = 40

REG_RESET = {
    "CTRL":      RESET_VALUES["CTRL"],
    "THRESH":    RESET_VALUES["THRESH"],
    "DETECT":    RESET_VALUES["DETECT"],
    "SLOT_EN":   0x00000000,
    "TRACK_TOL": RESET_VALUES["TRACK_TOL"],
    "SLOT_PRI":   [0] * 8,
    "SLOT_ROT":   [0] * 8,
    "SLOT_DWELL": [0] * 8,
}

# ------------------------------------------------------------------------------
# Sample words
# ------------------------------------------------------------------------------


def sign10(value):
    value &= 0x3FF
    return value - 0x400 if value & 0x200 else value


def unpack_sample(word):
    return (sign10(word), sign10(word >> 10), sign10(word >> 20), sign10(word >> 30))


def pack_sample(h_i, h_q, v_i, v_q):
    return ((v_q & 0x3FF) << 30) | ((v_i & 0x3FF) << 20) | ((h_q & 0x3FF) << 10) | (h_i & 0x3FF)


def record_beats(fitted, matched, slot, t0, dropped, mag_h, mag_v):
    beat0 = (1 << 31) | (int(fitted) << 30) | (int(matched) << 29) | ((slot & 7) << 26) | ((t0 >> 8) & 0xFFFFFF)
    beat1 = ((t0 & 0xFF) << 23) | (min(dropped, 127) << 16) | ((mag_h & 0xFF) << 8) | (mag_v & 0xFF)
    return beat0, beat1


def copy_regs(regs):
    return {key: (list(value) if isinstance(value, list) else value) for key, value in regs.items()}

# ------------------------------------------------------------------------------
# Model
# ------------------------------------------------------------------------------


class Window:
    def __init__(self, det_time, trigger, epoch, edge):
        self.det_time = det_time
        self.t0 = (det_time - PRE_TRIGGER) & TIME_MASK
        self.slot = trigger["slot"]
        self.matched = bool(trigger["matched"])
        self.epoch = epoch
        self.timeset = 0
        self.det_edge = edge
        self.fitted = False
        self.lost = False
        self.fit = None
        self.template = None
        self.handover_edge = None
        self.expire_edge = None
        self.cleared_edge = None


class QueueEntry:
    def __init__(self, start, end, edge, epoch):
        self.start = start
        self.end = end
        self.ends = [(edge, end)]
        self.insert_edge = edge
        self.epoch = epoch
        self.leave_edge = None
        self.cleared_edge = None

    def end_at(self, edge):
        end = self.ends[0][1]
        for changed, value in self.ends:
            if changed <= edge:
                end = value
        return end


class Result:
    def __init__(self):
        self.outputs = {}
        self.records = []
        self.delivered = []
        self.abandoned = 0
        self.triggers = []
        self.windows = []
        self.queue = []
        self.ev_drops = []
        self.segments = []
        self.notes = []


class GurlaModel:
    """Chains the detector, fit and canceller models over one run.

    stim holds (rst_n, ev_ready, valid, sync, data) for every clock edge, and
    events holds (edge, kind, value) for the sample-domain view of the
    configuration: 'regs' (dict of RW registers), 'slot_active' (mask),
    'template' ((slot, points)), 'cfg_valid' (bool) and 'time_set' (value).
    """

    def __init__(self, fit_width=FIT_WIDTH, detect_only=False):
        self.fit_width = fit_width
        self.detect_only = detect_only

    def clone(self):
        stim, by_edge = self.stim, self.by_edge
        self.stim = self.by_edge = None
        twin = copy.deepcopy(self)
        self.stim = twin.stim = stim
        self.by_edge = twin.by_edge = by_edge
        return twin

    def run(self, stim, events):
        self.start(stim, events)
        self.advance(len(stim))
        return self.finish()

    # --------------------------------------------------------------------------
    # Detection, acceptance and fit
    # --------------------------------------------------------------------------

    def start(self, stim, events):
        self.stim = stim
        self.result = Result()
        self.by_edge = {}
        for edge, kind, value in sorted(events, key=lambda item: item[0]):
            self.by_edge.setdefault(edge, []).append((kind, value))
        self.edge = 0
        self.regs = copy_regs(REG_RESET)
        self.slot_active = 0
        self.templates = [[(0, 0)] * 64 for _ in range(8)]
        self.cfg_valid = False
        self.detector = None
        self.segment = None
        self.time_of = {}
        self.edge_of_time = {}
        self.next_time = 0
        self.last_accepted = None
        self.hold_until = -1
        self.epoch = 0
        self.timesets = 0
        self.pending = []
        self.windows = []
        self.queue = []
        self.records = []
        self.previous_rst = 0

    def advance(self, stop):
        result = self.result
        stop = min(stop, len(self.stim))
        while self.edge < stop:
            edge = self.edge
            self.edge += 1
            rst_n, _, valid, _, data = self.stim[edge]

            # Reset and release
            if not rst_n and self.segment is not None:
                self.segment["end"] = edge
                result.segments.append(self.segment)
                self._cut(edge, self.pending, self.windows, self.queue, self.records)
                self.segment = None
                self.detector = None
                self.pending = []
            elif rst_n and not self.previous_rst:
                self.segment = {"release": edge, "start": edge + RELEASE_EDGES, "end": len(self.stim)}
                self.regs = copy_regs(REG_RESET)
                self.slot_active = 0
                self.cfg_valid = False
                self.next_time = 0
                self.last_accepted = None
                self.hold_until = -1
                self.epoch += 1
                self.timesets = 0
            self.previous_rst = rst_n

            # Configuration as seen by the sample domain
            for kind, value in self.by_edge.get(edge, []):
                self._configure(edge, kind, value)

            if self.segment is None or edge < self.segment["start"]:
                continue

            if self.detector is None:
                self.detector = DetectorTracker(tracker_regs(self.regs, self.slot_active))

            time = self.next_time
            self.next_time = (time + 1) & TIME_MASK
            if not self.detect_only:
                self.time_of[edge] = (time, self.epoch)
                self.edge_of_time[(time, self.epoch)] = edge

            # a TIME_SET that keeps the count is still one for the detector
            h_i, h_q, v_i, v_q = unpack_sample(data)
            trig_enable = self.cfg_valid and bool(self.regs["CTRL"] & 1) and edge >= self.hold_until
            time_set = True if edge == self.hold_until - HOLD_OFF else None
            trigger = self.detector.step(time, h_i, h_q, v_i, v_q, bool(valid), trig_enable, time_set)

            # Acceptance
            if trigger is not None:
                det_time = trigger["det_time"] & TIME_MASK
                window = Window(det_time, trigger, self.epoch, edge)
                window.timeset = self.timesets
                spaced = self.last_accepted is None or ((det_time - self.last_accepted) & TIME_MASK) >= SPACING
                window.fitted = (bool(self.regs["CTRL"] & 2) and bool(trigger["slot_ok"]) and self.cfg_valid
                                 and spaced)
                result.triggers.append(window)
                if window.fitted:
                    self.last_accepted = det_time
                    window.template = list(self.templates[window.slot])
                    window.handover_edge = edge + HANDOVER_DELAY
                    if not self.detect_only:
                        self.pending.append(window)
                else:
                    self._enqueue(self.queue, window, edge + REJECT_DELAY, result)
                    self.records.append((edge + REJECT_DELAY, window))

            # Capture complete, fit
            for window in list(self.pending):
                if (time - window.t0) & TIME_MASK == WINDOW - 1:
                    self._fit(window, self.edge_of_time, self.stim, self.segment, result)
                    self.windows.append(window)
                    self.records.append((window.handover_edge, window))
                    self.pending.remove(window)

    def _configure(self, edge, kind, value):
        if kind == "regs":
            self.regs.update(copy_regs(value))
        elif kind == "slot_active":
            self.slot_active = value
        elif kind == "template":
            self.templates[value[0]] = list(value[1])
        elif kind == "cfg_valid":
            self.cfg_valid = value
        elif kind == "time_set" and self.segment is not None:
            self.next_time = value & TIME_MASK
            self.hold_until = edge + HOLD_OFF
            self.last_accepted = None
            self.epoch += 1
            self.timesets += 1

            # a fit in flight is abandoned: no window and no record
            for window in self.pending:
                window.lost = True
            self.pending = []
            for window in list(self.windows):
                if window.handover_edge > edge:
                    window.lost = True
                    self.windows.remove(window)
                    self.records[:] = [item for item in self.records if item[1] is not window]
                elif window.cleared_edge is None:
                    window.cleared_edge = edge
            for entry in self.queue:
                if entry.cleared_edge is None:
                    entry.cleared_edge = edge
        if self.detector is not None:
            detector_regs(self.detector, self.regs, self.slot_active)

    def finish(self):
        result = self.result
        if self.segment is not None:
            result.segments.append(self.segment)
        result.windows = self.windows
        result.queue = self.queue
        if not self.detect_only:
            self._outputs(self.stim, self.time_of, self.windows, self.queue, result)
            self._link(self.stim, self.records, result)
        return result

    def _cut(self, edge, pending, windows, queue, records):
        for window in pending:
            window.lost = True
        for window in list(windows):
            if window.handover_edge >= edge:
                window.lost = True
                windows.remove(window)
            elif window.cleared_edge is None:
                window.cleared_edge = edge
        for entry in queue:
            if entry.cleared_edge is None:
                entry.cleared_edge = edge
        records[:] = [item for item in records if item[0] < edge]

    def _fit(self, window, edge_of_time, stim, segment, result):
        cap_h = []
        cap_v = []
        for offset in range(WINDOW):
            edge = edge_of_time.get(((window.t0 + offset) & TIME_MASK, window.epoch))
            if edge is None or edge < segment["start"]:
                result.notes.append("window t0=%08x not captured whole" % window.t0)
                h_i = h_q = v_i = v_q = 0
            else:
                h_i, h_q, v_i, v_q = unpack_sample(stim[edge][4])
            cap_h.append((h_i, h_q))
            cap_v.append((v_i, v_q))
        window.fit = fit_window(cap_h, cap_v, window.template, self.fit_width)
        window.first_edge = edge_of_time.get((window.t0, window.epoch), window.det_edge - PRE_TRIGGER)
        window.expire_edge = window.det_edge + (WINDOW - 1 - PRE_TRIGGER) + LATENCY
        if window.handover_edge > window.first_edge + COMPARE_DELAY - 8:
            result.notes.append("hand-over of t0=%08x after its first sample" % window.t0)

    def _enqueue(self, queue, window, edge, result):
        start = window.t0
        end = (window.t0 + WINDOW - 1) & TIME_MASK
        end_leaves = window.det_edge + (WINDOW - 1 - PRE_TRIGGER) + LATENCY
        live = [entry for entry in queue if entry.cleared_edge is None and entry.leave_edge > edge]
        if live:
            newest = live[-1]
            touches = ((start - newest.start) & TIME_MASK) <= ((newest.end + 1 - newest.start) & TIME_MASK)
            # a full queue extends its newest entry, so no sample loses its flag
            if touches or len(live) >= QUEUE_ENTRIES:
                newest.end = end
                newest.ends.append((edge, end))
                newest.leave_edge = end_leaves
                return
        entry = QueueEntry(start, end, edge, window.epoch)
        entry.leave_edge = end_leaves
        queue.append(entry)

    # --------------------------------------------------------------------------
    # Canceller and flags
    # --------------------------------------------------------------------------

    def _outputs(self, stim, time_of, windows, queue, result):
        ends = {}
        for segment in result.segments:
            for edge in range(segment["start"], segment["end"]):
                ends[edge] = segment["end"]
        for edge, (time, epoch) in sorted(time_of.items()):
            if edge + LATENCY >= ends.get(edge, 0):
                continue
            compare = edge + COMPARE_DELAY
            cancelled = None
            for window in windows:
                if window.epoch != epoch or window.handover_edge > compare or compare > window.expire_edge:
                    continue
                if window.cleared_edge is not None and compare >= window.cleared_edge:
                    continue
                offset = (time - window.t0) & TIME_MASK
                if offset < WINDOW:
                    cancelled = (window, offset)
            uncancelled = False
            for entry in queue:
                if entry.epoch != epoch or entry.insert_edge > compare:
                    continue
                if entry.cleared_edge is not None and compare >= entry.cleared_edge:
                    continue
                end = entry.end_at(compare)
                if ((time - entry.start) & TIME_MASK) <= ((end - entry.start) & TIME_MASK):
                    uncancelled = True
            if cancelled is None and not uncancelled:
                continue
            data = stim[edge][4]
            flags = 0
            if cancelled is not None:
                window, offset = cancelled
                h_i, h_q, v_i, v_q = unpack_sample(data)
                model = window.fit["model"][offset]
                h_i, h_q = cancel_sample((h_i, h_q), window.fit["amp_h"], model, self.fit_width)
                v_i, v_q = cancel_sample((v_i, v_q), window.fit["amp_v"], model, self.fit_width)
                data = pack_sample(h_i, h_q, v_i, v_q)
                flags |= 3
            if uncancelled:
                flags |= 4
            result.outputs[edge] = (flags, data)

    # --------------------------------------------------------------------------
    # Event records and link
    # --------------------------------------------------------------------------

    def _link(self, stim, records, result):
        created = sorted(records, key=lambda item: item[0])
        for (first, one), (second, other) in zip(created, created[1:]):
            if one.fitted != other.fitted and second - first < ORDER_MARGIN:
                result.notes.append("records at edges %d and %d may leave in either order" % (first, second))
        position = 0
        fifo = []
        beat = 0
        last_beat = -BEAT_GAP
        freed = []
        drops_pending = 0
        ev_drops = 0
        for edge in range(len(stim)):
            rst_n, ev_ready = stim[edge][0], stim[edge][1]
            if not rst_n:
                if beat == 1:
                    result.abandoned += 1
                if fifo or ev_drops:
                    result.ev_drops.append((edge, 0))
                fifo = []
                freed = []
                beat = 0
                drops_pending = 0
                ev_drops = 0
                continue

            # Beat transfer, at most one every BEAT_GAP clocks
            freed = [free for free in freed if free > edge]
            if fifo and fifo[0][0] + RECORD_DELAY <= edge and edge >= last_beat + BEAT_GAP and ev_ready:
                record = fifo[0][1]
                result.delivered.append((edge, record["beats"][beat]))
                last_beat = edge
                if beat == 1:
                    result.records.append(record)
                    fifo.pop(0)
                    freed.append(edge + BEAT_GAP)
                    beat = 0
                else:
                    beat = 1

            # Record creation; a sent record keeps its place for BEAT_GAP clocks
            while position < len(created) and created[position][0] <= edge:
                create_edge, window = created[position]
                position += 1
                if len(fifo) + len(freed) >= FIFO_RECORDS:
                    drops_pending += 1
                    ev_drops = min(ev_drops + 1, 0xFFFF)
                    result.ev_drops.append((edge, ev_drops))
                    continue
                if window.fitted:
                    mag_h, mag_v = window.fit["mag_h"], window.fit["mag_v"]
                else:
                    mag_h = mag_v = 0
                beats = record_beats(window.fitted, window.matched, window.slot, window.t0,
                                     drops_pending, mag_h, mag_v)
                record = {"beats": beats, "epoch": window.epoch, "created": create_edge,
                          "fitted": window.fitted, "t0": window.t0, "window": window}
                fifo.append((create_edge, record))
                drops_pending = 0


# ------------------------------------------------------------------------------
# Register views for the detector and tracker
# ------------------------------------------------------------------------------


def tracker_regs(regs, slot_active):
    view = copy_regs(regs)
    view["SLOT_ACTIVE"] = slot_active
    return view


def detector_regs(detector, regs, slot_active):
    view = tracker_regs(regs, slot_active)
    if hasattr(detector, "set_regs"):
        detector.set_regs(view)
        return

    # Without set_regs, a fresh instance lends its decoded fields; floor,
    # power window and tracker state stay with the running one.
    fresh = DetectorTracker(view)
    for name in ("t_normal", "t_window", "rearm", "floor_min", "active"):
        if hasattr(fresh, name):
            setattr(detector, name, getattr(fresh, name))
    for name in ("tol", "pri", "rot", "dwell", "active"):
        if hasattr(fresh.tracker, name):
            setattr(detector.tracker, name, getattr(fresh.tracker, name))
