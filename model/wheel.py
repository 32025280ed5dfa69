"""Behavioural model of the two-level timing wheel, stepped once per frame (one tick)."""

from collections import deque, namedtuple

import reciprocal

REVOLUTION = 1024
HALF_SHIFT = 9
FAR_LISTS = 1024
TIME_MASK = (1 << 24) - 1
HALF_RANGE = 1 << 23
TICK_MASK = TIME_MASK >> 5
TICK_HALF_RANGE = HALF_RANGE >> 5
LEAD_LIMIT = 256
LAG_LIMIT_RESET = 0x3FF   # WHEEL_LAG saturates here, so the reset limit never raises IRQ_STATUS[4]
FRM_QUEUE_DEPTH = 4
FRM_SEND_EIGHTHS = 103
COUNT_MAX = 255

Grant = namedtuple("Grant", "frame wheel_time circuit frm arrival")


def before(a, b):
    """Arrival a is before b when (b - a) mod 2^24 lies in 1 .. 2^23 - 1."""
    return 1 <= ((b - a) & TIME_MASK) < HALF_RANGE


def units(ticks):
    return (ticks << 5) & TIME_MASK


class Wheel:
    """Scheduler of one chip, with a RatePipeline for its INIT, CRM and BRM requests.

    Each frame runs one operation, chosen in the order insert, activity
    event, decision. The rate pipeline accepts one request a frame in the
    order INIT, CRM, BRM, and its results are visible in the next frame.
    grant_ready(frame) models the grant FIFO and its credits.
    """

    def __init__(self, pipeline, wheel_slots=1024, crm_limit=32, grant_ready=None):
        circuits = len(pipeline.parameters)
        self.pipeline = pipeline
        self.parameters = pipeline.parameters
        self.crm_limit = crm_limit
        self.grant_ready = grant_ready or (lambda frame: True)

        # FINE AND FAR LISTS
        self.wheel_slots = wheel_slots
        self.slot_ticks = REVOLUTION // wheel_slots
        self.slot_shift = self.slot_ticks.bit_length() - 1
        self.fine = [deque() for _ in range(wheel_slots)]
        self.bitmap = 0
        self.far = [[] for _ in range(FAR_LISTS)]
        self.mover_index = 1

        # PER-CIRCUIT STATE
        self.active = [False] * circuits
        self.on_wheel = [False] * circuits
        self.arrival = [0] * circuits
        self.since_frm = [0] * circuits
        self.unacknowledged = [0] * circuits

        # REQUESTS
        self.messages = deque()
        self.init_requests = deque()
        self.crm_requests = deque()
        self.handbacks = deque()

        # TIME AND PORTS
        self.frame = 0
        self.wheel_time = 0
        self.pointer = 0
        self.lag = 0
        self.lag_max = 0
        self.lag_limit = LAG_LIMIT_RESET
        self.lag_interrupt = False
        self.frm_queue = 0
        self.frm_busy = 0
        self.frm_deferred = 0

        # RESULTS
        self.grants = []
        self.grant_count = [0] * circuits
        self.frm_count = [0] * circuits

    # INBOUND MESSAGES
    def post_brm(self, circuit, ci=0, ni=0, bn=1, er=0x7FFF):
        self.messages.append(("brm", circuit, ci, ni, bn, er))

    def post_event(self, circuit, active):
        self.messages.append(("active" if active else "idle", circuit))

    # LIST PLACEMENT
    def _slot(self, tick):
        return (tick & (REVOLUTION - 1)) >> self.slot_shift

    def _append(self, slot, circuit):
        self.fine[slot].append(circuit)
        self.bitmap |= 1 << slot

    def place(self, circuit):
        tick = self.arrival[circuit] >> 5
        ahead = (tick - self.pointer) & TICK_MASK
        if ahead < REVOLUTION:
            self._append(self._slot(tick), circuit)
        else:
            self.far[(tick >> HALF_SHIFT) & (FAR_LISTS - 1)].append(circuit)

    def _place_moved(self, circuit):
        # A circuit whose arrival the pointer has passed goes to the next slot, not a revolution later.
        tick = self.arrival[circuit] >> 5
        ahead = (tick - self.pointer) & TICK_MASK
        if ahead >= TICK_HALF_RANGE:
            tick = self.pointer + self.slot_ticks
        self._append(self._slot(tick), circuit)

    # POINTER
    def _find_next(self):
        slot = self._slot(self.pointer)
        if self.fine[slot]:
            return
        span = ((self.wheel_time - self.pointer) >> self.slot_shift)
        if span == 0:
            return
        size = self.wheel_slots
        rotated = ((self.bitmap >> slot) | (self.bitmap << (size - slot))) & ((1 << size) - 1)
        window = rotated & ((2 << span) - 1)
        offset = (window & -window).bit_length() - 1 if window else span
        self.pointer += offset << self.slot_shift

    # RATE PIPELINE
    def _rate_request(self):
        if self.init_requests:
            circuit = self.init_requests.popleft()
            self.pipeline.init(circuit)
            self.handbacks.append(circuit)
        elif self.crm_requests:
            self.pipeline.crm(self.crm_requests.popleft())
        elif self.messages and self.messages[0][0] == "brm":
            _, circuit, ci, ni, bn, er = self.messages.popleft()
            self.pipeline.brm(circuit, ci, ni, er)
            if not bn:
                self.unacknowledged[circuit] = 0

    # OPERATIONS
    def _insert(self, circuit):
        self.arrival[circuit] = units(self.wheel_time + 1)

        # Start the count saturated, so the first cell after INIT is an FRM.
        self.since_frm[circuit] = COUNT_MAX
        self.place(circuit)

    def _event(self):
        kind, circuit = self.messages.popleft()
        if kind == "idle":
            self.active[circuit] = False
        elif self.on_wheel[circuit]:
            self.active[circuit] = True
        else:
            self.active[circuit] = True
            self.on_wheel[circuit] = True
            self.init_requests.append(circuit)

    def _decision(self):
        """Return True when the head decision waits for a grant slot."""
        slot = self._slot(self.pointer)
        queue = self.fine[slot]

        # A slot of two ticks is served from its second tick, so no circuit goes early.
        if not queue or self.wheel_time < self.pointer + self.slot_ticks - 1:
            return False

        circuit = queue[0]
        if self.active[circuit] and not self.grant_ready(self.frame):
            return True
        queue.popleft()
        if not queue:
            self.bitmap &= ~(1 << slot)
        if not self.active[circuit]:
            self.on_wheel[circuit] = False
            return False

        # FRM marking
        spacing = self.pipeline.spacing[circuit]
        nrm = 2 << self.parameters[circuit].nrm_code
        due = self.since_frm[circuit] >= nrm - 1 or spacing == reciprocal.SPACING_CAP
        frm = due and self.frm_queue < FRM_QUEUE_DEPTH
        if frm:
            self.since_frm[circuit] = 0
            self.frm_queue += 1
            self.frm_count[circuit] += 1
            if self.unacknowledged[circuit] >= self.crm_limit:
                self.crm_requests.append(circuit)
            self.unacknowledged[circuit] = min(self.unacknowledged[circuit] + 1, COUNT_MAX)
        else:
            self.since_frm[circuit] = min(self.since_frm[circuit] + 1, COUNT_MAX)
            self.frm_deferred += due

        self.grants.append(Grant(self.frame, self.wheel_time, circuit, frm, self.arrival[circuit]))
        self.grant_count[circuit] += 1

        # next arrival
        now = units(self.wheel_time)
        start = now if before(self.arrival[circuit], now) else self.arrival[circuit]
        self.arrival[circuit] = (start + spacing) & TIME_MASK
        self.place(circuit)
        return False

    def _move(self):
        target = ((self.pointer >> HALF_SHIFT) + 1) & (FAR_LISTS - 1)
        far_list = self.far[self.mover_index]
        if far_list:
            self._place_moved(far_list.pop())
        elif self.mover_index != target:
            self.mover_index = (self.mover_index + 1) & (FAR_LISTS - 1)

    def _send_frm(self):
        # An FRM of 25 words at 50 MHz takes 12.875 ticks, counted here in eighths of a tick.
        self.frm_busy -= 8
        if self.frm_busy > 0:
            return
        if self.frm_queue:
            self.frm_queue -= 1
            self.frm_busy += FRM_SEND_EIGHTHS
        else:
            self.frm_busy = 0

    # FRAME
    def step(self):
        self._find_next()
        self.lag = self.wheel_time - self.pointer
        self.lag_max = max(self.lag_max, self.lag)
        if min(self.lag, LAG_LIMIT_RESET) > self.lag_limit:
            self.lag_interrupt = True

        waiting = False
        if self.handbacks:
            self._insert(self.handbacks.popleft())
        elif self.messages and self.messages[0][0] != "brm":
            self._event()
        else:
            waiting = self._decision()

        self._rate_request()
        self._move()
        self._send_frm()

        if not waiting and self.lag < LEAD_LIMIT:
            self.wheel_time += 1
        self.frame += 1

    def run(self, frames):
        for _ in range(frames):
            self.step()
