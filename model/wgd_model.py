# Sensillum-WGD reference model

QUEUES = 8
RING = 16
CORES = 16
LANE_CORES = 8
RECORDS = 64
REG_SEGMENTS = 32
SHM_SEGMENTS = 64
CMP_CREDITS = 4

# Record slots in use, and the slot field's spare top bit that carries each slot's generation
SLOTS = min(REG_SEGMENTS, RECORDS)
SLOT_BITS = 6
SLOT_INDEX_BITS = (SLOTS - 1).bit_length()
GENERATIONS = SLOT_INDEX_BITS == SLOT_BITS - 1

ADDR_CONTROL = 0x00
ADDR_PRIORITY = 0x04
ADDR_CORE_ENABLE = 0x08
ADDR_STATUS = 0x0C
ADDR_CORE_IDLE = 0x10
ADDR_BLOCK_INFO = 0x14
ADDR_QUEUE_STATE = 0x20
ADDR_CORE_TOTALS = 0x40
ADDR_CORE_FREE = 0x80

FLAG_FRAMING = 1 << 0
FLAG_OVERFLOW = 1 << 1
FLAG_GRID = 1 << 2
FLAG_NEEDS = 1 << 3
FLAG_ABORTED = 1 << 4
FLAG_STRAY = 1 << 5
FLAG_ALLOC_MISS = 1 << 6
FLAG_REFUSED = 1 << 7

CONTROL_RESET = 4 << 8
TOTALS_RESET = (REG_SEGMENTS, 64, 64, 16)


def field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


class Packet:
    """Decoded dispatch packet."""

    def __init__(self, beat0, beat1):
        self.descriptor = field(beat0, 0, 16)
        self.size = (field(beat0, 16, 16), field(beat0, 32, 16), field(beat0, 48, 16))
        self.origin = (field(beat0, 64, 16), field(beat0, 80, 16), field(beat0, 96, 16))
        self.reg_need = field(beat1, 0, 8)
        self.shm_need = field(beat1, 8, 8)
        self.waves = field(beat1, 16, 5)
        self.barrier = field(beat1, 24, 1)

    def count(self):
        return self.size[0] * self.size[1] * self.size[2]

    def needs_in_range(self):
        return (1 <= self.reg_need <= REG_SEGMENTS and self.shm_need <= SHM_SEGMENTS
                and 1 <= self.waves <= 16)

    def workgroup(self, index):
        sx, sy, _ = self.size
        i = index % sx
        j = (index // sx) % sy
        k = index // (sx * sy)
        return tuple((o + n) & 0xFFFF for o, n in zip(self.origin, (i, j, k)))


def make_beats(descriptor, size, origin, reg_need, shm_need, waves, barrier):
    beat0 = descriptor & 0xFFFF
    for position, value in enumerate(list(size) + list(origin)):
        beat0 |= (value & 0xFFFF) << (16 + 16 * position)
    beat1 = (reg_need & 0xFF) | ((shm_need & 0xFF) << 8) | ((waves & 0x1F) << 16) | ((barrier & 1) << 24)
    return beat0, beat1


def launch_word(core, slot, queue, descriptor, coordinates, reg_base, shm_base, waves, barrier):
    x, y, z = coordinates
    word = core & 0xF
    word |= (slot & 0x3F) << 4
    word |= (queue & 0x7) << 10
    word |= (descriptor & 0xFFFF) << 13
    word |= (x & 0xFFFF) << 29
    word |= (y & 0xFFFF) << 45
    word |= (z & 0xFFFF) << 61
    word |= (reg_base & 0x7F) << 77
    word |= (shm_base & 0x3F) << 84
    word |= (waves & 0x1F) << 90
    word |= (barrier & 1) << 95
    return word


def first_fit(segment_map, need):
    """Lowest base of a free run of need segments, or None."""
    run = 0
    for position, used in enumerate(segment_map):
        run = 0 if used else run + 1
        if run == need:
            return position - need + 1
    return None


def longest_run(segment_map):
    best = 0
    run = 0
    for used in segment_map:
        run = 0 if used else run + 1
        best = max(best, run)
    return best


class Core:
    """Resources and allocation records of one compute core."""

    def __init__(self, totals):
        self.generations = [0] * SLOTS
        self.set_totals(totals)

    def set_totals(self, totals):
        self.totals = totals
        reg_total, shm_total, wave_total, barrier_total = totals
        self.reg_map = [position >= reg_total for position in range(REG_SEGMENTS)]
        self.shm_map = [position >= shm_total for position in range(SHM_SEGMENTS)]
        self.slots = [False] * SLOTS
        self.free_waves = wave_total
        self.free_barriers = barrier_total
        self.records = {}

    def idle(self):
        return not self.records

    def can_hold(self, packet):
        reg_total, shm_total, wave_total, barrier_total = self.totals
        return (packet.reg_need <= reg_total and packet.shm_need <= shm_total
                and packet.waves <= wave_total and packet.barrier <= barrier_total)

    def fits(self, packet):
        if packet.waves > self.free_waves or packet.barrier > self.free_barriers:
            return False
        if longest_run(self.reg_map) < packet.reg_need:
            return False
        return packet.shm_need == 0 or longest_run(self.shm_map) >= packet.shm_need

    def slot_field(self, slot):
        if not GENERATIONS:
            return slot
        return (self.generations[slot] << SLOT_INDEX_BITS) | slot

    def current(self, field):
        """Slot of the workgroup that a completion's slot field names, or None for a stray."""
        slot = field & (SLOTS - 1) if GENERATIONS else field
        if slot not in self.records or self.slot_field(slot) != field:
            return None
        return slot

    def allocate(self, packet, dispatch):
        slot = self.slots.index(False)
        if GENERATIONS:
            self.generations[slot] ^= 1
        reg_base = first_fit(self.reg_map, packet.reg_need)
        shm_base = 0
        for position in range(reg_base, reg_base + packet.reg_need):
            self.reg_map[position] = True
        if packet.shm_need:
            shm_base = first_fit(self.shm_map, packet.shm_need)
            for position in range(shm_base, shm_base + packet.shm_need):
                self.shm_map[position] = True
        self.slots[slot] = True
        self.free_waves -= packet.waves
        self.free_barriers -= packet.barrier
        self.records[slot] = (reg_base, shm_base, packet, dispatch)
        return self.slot_field(slot), reg_base, shm_base

    def free(self, slot):
        reg_base, shm_base, packet, dispatch = self.records.pop(slot)
        for position in range(reg_base, reg_base + packet.reg_need):
            self.reg_map[position] = False
        for position in range(shm_base, shm_base + packet.shm_need):
            self.shm_map[position] = False
        self.slots[slot] = False
        self.free_waves += packet.waves
        self.free_barriers += packet.barrier
        return dispatch

    def free_word(self):
        reg_bound = longest_run(self.reg_map)
        shm_bound = longest_run(self.shm_map)
        return (self.free_waves & 0x7F) | ((self.free_barriers & 0x1F) << 8) | \
            ((reg_bound & 0xFF) << 16) | ((shm_bound & 0x7F) << 24)


class Dispatch:
    """One ring entry of a queue."""

    def __init__(self, queue, slot, packet, error):
        self.queue = queue
        self.slot = slot
        self.packet = packet
        self.error = error
        self.next_index = 0
        self.launched = 0
        self.completed = 0
        self.ended = error is not None

    def walk_done(self):
        return self.ended or self.next_index >= self.packet.count()

    def complete(self):
        return self.walk_done() and self.completed == self.launched


class Model:
    """Transaction-level model of the dispatcher's ports and registers.

    Picks are made one per step. A step counts as back to back with the one
    before unless a gap is requested, which decides the counts that the
    least-loaded policy ranks on.
    """

    def __init__(self):
        self.reset()

    def reset(self):
        self.control = CONTROL_RESET
        self.priority = 0
        self.enable = 0xFFFF
        self.status = 0
        self.cores = [Core(TOTALS_RESET) for _ in range(CORES)]
        self.rings = [[] for _ in range(QUEUES)]
        self.oldest = [0] * QUEUES
        self.write_slot = [0] * QUEUES
        self.pending = [0] * QUEUES
        self.parked = [False] * QUEUES
        self.retry_order = []
        self.retries = [0] * QUEUES
        self.just_started = [False] * QUEUES
        self.turn = 0
        self.last_core = None
        self.waves_before_last_pick = None
        self.credits = []
        self.launches = []
        self.first_beat = None
        self.dropping = False

    # Configuration

    def policy(self):
        return self.control & 1

    def retry_limit(self):
        return field(self.control, 8, 4)

    def queue_priority(self, queue):
        return field(self.priority, 3 * queue, 3)

    def enabled(self, core):
        return bool((self.enable >> core) & 1)

    def any_core_holds(self, packet):
        return any(self.enabled(core) and self.cores[core].can_hold(packet) for core in range(CORES))

    def write(self, address, data):
        address &= 0xFC
        if address == ADDR_CONTROL:
            self.control = data & 0xF01
        elif address == ADDR_PRIORITY:
            self.priority = data & 0xFFFFFF
        elif address == ADDR_CORE_ENABLE:
            self.enable = data & 0xFFFF
            self.configuration_changed()
        elif address == ADDR_STATUS:
            self.status &= ~data & 0xFF
        elif ADDR_CORE_TOTALS <= address < ADDR_CORE_TOTALS + 4 * CORES:
            core = (address - ADDR_CORE_TOTALS) // 4
            totals = (field(data, 0, 8), field(data, 8, 7), field(data, 16, 7), field(data, 24, 5))
            legal = (totals[0] <= REG_SEGMENTS and totals[1] <= SHM_SEGMENTS
                     and totals[2] <= 64 and totals[3] <= 16)
            if self.enabled(core) or not self.cores[core].idle() or not legal:
                self.status |= FLAG_REFUSED
            else:
                self.cores[core].set_totals(totals)
            self.configuration_changed()

    def configuration_changed(self):
        waiting = [queue for queue in range(QUEUES) if self.parked[queue]]
        self.retry_order = sorted(waiting, key=lambda queue: (-self.queue_priority(queue), queue))
        for queue in range(QUEUES):
            self.parked[queue] = False
            dispatch = self.active(queue)
            if dispatch is not None and not self.any_core_holds(dispatch.packet):
                dispatch.ended = True
                self.status |= FLAG_ABORTED

    def read(self, address):
        address &= 0xFC
        if address == ADDR_CONTROL:
            return self.control
        if address == ADDR_PRIORITY:
            return self.priority
        if address == ADDR_CORE_ENABLE:
            return self.enable
        if address == ADDR_STATUS:
            return self.status
        if address == ADDR_CORE_IDLE:
            return sum(1 << core for core in range(CORES) if self.cores[core].idle())
        if address == ADDR_BLOCK_INFO:
            return REG_SEGMENTS | (CORES << 8) | (RING << 16)
        if ADDR_QUEUE_STATE <= address < ADDR_QUEUE_STATE + 4 * QUEUES:
            queue = (address - ADDR_QUEUE_STATE) // 4
            held = len(self.rings[queue])
            return held | (self.oldest[queue] << 8) | (int(self.parked[queue]) << 16) | \
                (int(self.starving(queue)) << 17)
        if ADDR_CORE_TOTALS <= address < ADDR_CORE_TOTALS + 4 * CORES:
            reg_total, shm_total, wave_total, barrier_total = self.cores[(address - ADDR_CORE_TOTALS) // 4].totals
            return reg_total | (shm_total << 8) | (wave_total << 16) | (barrier_total << 24)
        if ADDR_CORE_FREE <= address < ADDR_CORE_FREE + 4 * CORES:
            return self.cores[(address - ADDR_CORE_FREE) // 4].free_word()
        return 0

    # Packet port

    def packet(self, queue, beat0, beat1):
        """Accept a well-formed packet and return its outcome."""
        if len(self.rings[queue]) + self.pending[queue] >= RING:
            self.status |= FLAG_OVERFLOW
            return "overflow"
        packet = Packet(beat0, beat1)
        error = None
        if 0 in packet.size:
            error = "grid"
            self.status |= FLAG_GRID
        elif not packet.needs_in_range() or not self.any_core_holds(packet):
            error = "needs"
            self.status |= FLAG_NEEDS
        dispatch = Dispatch(queue, self.write_slot[queue], packet, error)
        self.write_slot[queue] = (self.write_slot[queue] + 1) % RING
        self.rings[queue].append(dispatch)
        self.just_started[queue] = self.active(queue) is dispatch
        self.return_credits()
        return error or "ok"

    def framing(self, queue):
        """Account a malformed packet whose credit belongs to queue."""
        self.status |= FLAG_FRAMING
        self.pending[queue] += 1
        self.return_credits()

    def beat(self, queue, last, data):
        """Take one packet beat as the packet port frames it."""
        if self.dropping:
            self.dropping = not last
            return None
        if self.first_beat is None:
            if last:
                self.framing(queue)
                return "framing"
            self.first_beat = (queue, data)
            return None
        first_queue, first_data = self.first_beat
        self.first_beat = None
        if queue != first_queue:
            self.framing(first_queue)
            return "framing"
        if not last:
            self.framing(first_queue)
            self.dropping = True
            return "framing"
        return self.packet(queue, first_data, data)

    def return_credits(self):
        for queue in range(QUEUES):
            ring = self.rings[queue]
            while ring and ring[0].complete():
                ring.pop(0)
                self.oldest[queue] = (self.oldest[queue] + 1) % RING
                self.credits.append(queue)
            while self.pending[queue]:
                self.pending[queue] -= 1
                self.credits.append(queue)

    # Grid walk

    def active(self, queue):
        for dispatch in self.rings[queue]:
            if not dispatch.walk_done():
                return dispatch
        return None

    def starving(self, queue):
        limit = self.retry_limit()
        return limit != 0 and self.retries[queue] >= limit

    def candidates(self):
        ready = [queue for queue in range(QUEUES) if self.active(queue) is not None and not self.parked[queue]]
        held = set()
        for queue in range(QUEUES):
            if self.starving(queue):
                held.update(other for other in ready if other != queue and not self.starving(other)
                            and self.queue_priority(other) <= self.queue_priority(queue))
        return [queue for queue in ready if queue not in held]

    def arbitrate(self):
        ready = self.candidates()
        if not ready:
            return None
        # Retry the waiting workgroups once after a release, ahead of the stream
        while self.retry_order:
            queue = self.retry_order.pop(0)
            if queue in ready:
                return queue
        top = max(self.queue_priority(queue) for queue in ready)
        ready = [queue for queue in ready if self.queue_priority(queue) == top]
        for queue in ready:
            if self.just_started[queue]:
                return queue
        ready.sort(key=lambda queue: (queue - self.turn) % QUEUES)
        return ready[0]

    def pick_core(self, packet, back_to_back):
        fitting = [core for core in range(CORES) if self.enabled(core) and self.cores[core].fits(packet)]
        if not fitting:
            return None
        if self.policy() == 1:
            start = 0 if self.last_core is None else self.last_core + 1
            return min(fitting, key=lambda core: (core - start) % CORES)
        if back_to_back and self.waves_before_last_pick is not None:
            counts = self.waves_before_last_pick
        else:
            counts = [core.free_waves for core in self.cores]
        return min(fitting, key=lambda core: (-counts[core], core))

    def step(self, back_to_back=True):
        """Make one pick. Return its launch word, 'park' or None when idle."""
        queue = self.arbitrate()
        if queue is None:
            self.waves_before_last_pick = None
            return None
        dispatch = self.active(queue)
        packet = dispatch.packet
        core = self.pick_core(packet, back_to_back)
        if core is None:
            self.parked[queue] = True
            self.retries[queue] += 1
            self.waves_before_last_pick = None
            return "park"
        self.waves_before_last_pick = [item.free_waves for item in self.cores]
        coordinates = packet.workgroup(dispatch.next_index)
        slot, reg_base, shm_base = self.cores[core].allocate(packet, dispatch)
        dispatch.next_index += 1
        dispatch.launched += 1
        self.just_started[queue] = False
        self.retries[queue] = 0
        self.turn = (queue + 1) % QUEUES
        self.last_core = core
        if dispatch.walk_done():
            following = self.active(queue)
            self.just_started[queue] = following is not None
        word = launch_word(core, slot, queue, packet.descriptor, coordinates, reg_base, shm_base,
                           packet.waves, packet.barrier)
        self.launches.append(word)
        return word

    def run(self, gap_between_dispatches=False):
        """Pick until every queue is idle or parked. Return the launch words."""
        words = []
        previous = None
        while True:
            queue = self.arbitrate()
            dispatch = None if queue is None else self.active(queue)
            back_to_back = not (gap_between_dispatches and previous is not None and dispatch is not previous)
            result = self.step(back_to_back)
            if result is None or result == "park":
                if result is None or not self.candidates():
                    return words
                continue
            words.append(result)
            previous = dispatch

    def in_flight(self):
        return [(core, self.cores[core].slot_field(slot)) for core in range(CORES)
                for slot in sorted(self.cores[core].records)]

    def drain(self):
        """Complete every workgroup and walk on until nothing is left."""
        while True:
            flight = self.in_flight()
            if not flight:
                self.run()
                flight = self.in_flight()
                if not flight:
                    return
            for core, slot in flight:
                self.complete(core // LANE_CORES, (slot << 3) | (core % LANE_CORES))

    # Completion ports

    def release(self, core):
        """Let the parked queues go, ordered for their one retry: a waiting workgroup
        that fits the credited core first, then by priority and queue number."""
        def order(queue):
            dispatch = self.active(queue)
            fits = dispatch is not None and self.enabled(core) and self.cores[core].fits(dispatch.packet)
            return (not fits, -self.queue_priority(queue), queue)
        waiting = [queue for queue in range(QUEUES) if self.parked[queue]]
        self.retry_order = sorted(waiting, key=order)
        for queue in waiting:
            self.parked[queue] = False

    def complete(self, lane, identifier):
        core = lane * LANE_CORES + (identifier & 0x7)
        slot = self.cores[core].current(identifier >> 3)
        if slot is None:
            self.status |= FLAG_STRAY
            return "stray"
        dispatch = self.cores[core].free(slot)
        dispatch.completed += 1
        self.release(core)
        self.return_credits()
        return "ok"
