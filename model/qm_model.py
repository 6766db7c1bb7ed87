from collections import deque
from dataclasses import dataclass, field

PORTS = 8
CLASSES = 4
QUEUES = PORTS * CLASSES
BANKS = 4
ROWS = 256
CELLS = BANKS * ROWS
RESERVED_ROWS = 32
SHARED_ROWS = CELLS - PORTS * RESERVED_ROWS
STAGE_DEPTH = 2
EGRESS_SLOTS = 2
BEATS = 8
CREDIT_MAX = 63
MACROS = 24
SATURATE = 0xFFFF_FFFF

NORMAL, REPAIR, FAILED = 0, 1, 2
NO_LINK_FAULT, NEXT_FAULT, PREV_FAULT = 0, 1, 2

# REGISTER MAP
REG_ID = 0x0000
REG_CONTROL = 0x0004
REG_COMMAND = 0x0008
REG_STATUS = 0x000C
REG_QUEUE_FAILED = 0x0010
REG_QUEUE_REPAIR = 0x0014
REG_DROP_COUNT = 0x0018
REG_REPAIR_COUNT = 0x001C
REG_BUFFER_USED = 0x0020
REG_BIST_BASE = 0x0100
REG_QUEUE_BASE = 0x0200
REG_CREDIT_BASE = 0x0300
ID_VALUE = 0x4B51_4D01

ST_REINIT_BUSY = 0
ST_IDLE = 1
ST_BIST_BUSY = 2
ST_REINIT_REFUSED = 3
ST_BIST_REFUSED = 4
ST_CREDIT_OVERFLOW = 5
ST_QUEUE_FAILED = 6
ST_REINIT_REQUIRED = 7
ST_ENABLE_REFUSED = 8


def queue_of(dest, cls):
    return CLASSES * dest + cls


def bist_cycles(macro):
    if macro < 16:
        return 6000
    if macro < 20:
        return 3000
    return 1500


@dataclass
class Cell:
    dest: int
    cls: int
    payload: object = None


@dataclass
class Queue:
    ra1: int = 0
    ra2: int = 0
    tail: int = 0
    count: int = 0
    state: int = NORMAL


@dataclass
class Walk:
    queue: int
    wp2: int
    frozen: int
    wp1: int = None
    reads: int = 0


@dataclass
class Bist:
    busy: bool = False
    done: bool = False
    fail: bool = False
    row: int = 0
    remaining: int = 0


@dataclass
class FaultSettings:
    stuck_macro: int = -1
    stuck_row: int = 0
    link_kind: int = NO_LINK_FAULT
    link_victim: int = 0
    link_source: int = 0
    link_xor: int = 0


@dataclass
class Egress:
    slots: deque = field(default_factory=deque)
    beat: int = 0


class QueueManager:

    def __init__(self):
        self.fault = FaultSettings()
        self.reset()

    # RESET

    def reset(self):
        self.cycle_count = 0
        self.traffic_enable = True
        self.reinit_busy = False
        self.reinit_required = False
        self.reinit_refused = False
        self.bist_refused = False
        self.credit_overflow = False
        self.enable_refused = False
        self.drop_count = 0
        self.repair_count = 0
        self.credits = [0] * PORTS
        self.staging = [deque() for _ in range(PORTS)]
        self.egress = [Egress() for _ in range(PORTS)]
        self.sent = []
        self.bist = [Bist() for _ in range(MACROS)]
        self.write_port = 0
        self.output_pointer = 0
        self.last_output = None
        self.next_writes = 0
        self.prev_writes = 0
        self._victim = None
        self._clear_table()

    def _clear_table(self):
        self.queues = [Queue() for _ in range(QUEUES)]
        self.next = [0] * CELLS
        self.prev = [0] * CELLS
        self.data = [None] * CELLS
        self.walk = None
        self.repair_waiting = deque()
        self.never_used = [0] * BANKS
        self.free = [deque() for _ in range(BANKS)]
        self.bank_pointer = 0
        self.held = [0] * PORTS

    # PORTS

    def ready(self, port):
        return self.traffic_enable and len(self.staging[port]) < STAGE_DEPTH

    def offer(self, port, dest, cls, payload=None):
        if not self.ready(port):
            return False
        self.staging[port].append(Cell(dest, cls, payload))
        return True

    def credit(self, output):
        if self.credits[output] == CREDIT_MAX:
            self.credit_overflow = True
        else:
            self.credits[output] += 1

    # POINTER MEMORY

    def _write_pointer(self, table, addr, value):
        kind = NEXT_FAULT if table is self.next else PREV_FAULT
        if kind == NEXT_FAULT:
            self.next_writes += 1
            ordinal = self.next_writes
        else:
            self.prev_writes += 1
            ordinal = self.prev_writes
        table[addr] = value
        if self.fault.link_kind != kind:
            return
        if ordinal == self.fault.link_victim:
            self._victim = addr
            if self.fault.link_source == 0:
                table[addr] = value ^ self.fault.link_xor
        elif ordinal == self.fault.link_source and self._victim is not None:
            table[self._victim] = value

    # FREE LISTS AND RESERVATION

    def _free_rows(self, bank):
        return ROWS - self.never_used[bank] + len(self.free[bank])

    def _shared_used(self):
        return sum(max(0, held - RESERVED_ROWS) for held in self.held)

    def _may_write(self, output):
        return self.held[output] < RESERVED_ROWS or self._shared_used() < SHARED_ROWS

    def _choose_bank(self, read_bank):
        best = None
        for step in range(BANKS):
            bank = (self.bank_pointer + step) % BANKS
            if bank == read_bank or self._free_rows(bank) == 0:
                continue
            if best is None or self._free_rows(bank) > self._free_rows(best):
                best = bank
        return best

    def _allocate(self, bank):
        self.bank_pointer = (bank + 1) % BANKS
        if self.never_used[bank] < ROWS:
            row = self.never_used[bank]
            self.never_used[bank] += 1
        else:
            row = self.free[bank].popleft()
        return bank * ROWS + row

    def _release(self, addr, output):
        self.free[addr // ROWS].append(addr % ROWS)
        self.held[output] -= 1

    def buffer_used(self):
        return sum(ROWS - self._free_rows(bank) for bank in range(BANKS))

    # LINKING

    def _link(self, q, addr):
        queue = self.queues[q]
        if queue.count > 0:
            self._write_pointer(self.next, queue.tail, addr)
            self._write_pointer(self.prev, addr, queue.tail)
            if queue.count == 1:
                queue.ra2 = addr
        else:
            queue.ra1 = addr
        queue.tail = addr
        queue.count += 1

    def _write_cell(self, read_bank):
        if self.reinit_busy:
            return
        for step in range(PORTS):
            port = (self.write_port + step) % PORTS
            if not self.staging[port]:
                continue
            cell = self.staging[port][0]
            q = queue_of(cell.dest, cell.cls)
            if self.queues[q].state == FAILED:
                self.staging[port].popleft()
                self.drop_count = min(self.drop_count + 1, SATURATE)
                self.write_port = (port + 1) % PORTS
                return
            if not self._may_write(cell.dest):
                continue
            bank = self._choose_bank(read_bank)
            if bank is None:
                return
            self.staging[port].popleft()
            addr = self._allocate(bank)
            self.data[addr] = cell
            self.held[cell.dest] += 1
            self._link(q, addr)
            self.write_port = (port + 1) % PORTS
            return

    # SCHEDULER

    # A dequeue that needs the prev macro the walk reads is retried in the
    # hardware. The model leaves such a queue out for that cycle instead.
    def _walk_blocks(self, q):
        queue = self.queues[q]
        if self.walk is None or queue.count < 2:
            return False
        return queue.ra2 // 512 == self.walk.wp2 // 512

    def _queue_for(self, output):
        for cls in range(CLASSES):
            q = queue_of(output, cls)
            if self.queues[q].count > 0:
                if self.queues[q].state != NORMAL or self._walk_blocks(q):
                    return None
                return q
        return None

    def _output_eligible(self, output):
        return (self.credits[output] > 0
                and len(self.egress[output].slots) < EGRESS_SLOTS
                and output != self.last_output
                and self._queue_for(output) is not None)

    def _pick(self):
        if self.reinit_busy:
            self.last_output = None
            return None
        for step in range(PORTS):
            output = (self.output_pointer + step) % PORTS
            if self._output_eligible(output):
                self.output_pointer = (output + 1) % PORTS
                self.last_output = output
                return self._dequeue(self._queue_for(output), output)
        self.last_output = None
        return None

    def _dequeue(self, q, output):
        queue = self.queues[q]
        head = queue.ra1
        if queue.count >= 2:
            if self.prev[queue.ra2] != head:
                self._start_repair(q)
                return head // ROWS
            second = queue.ra2
            queue.ra1 = second
            queue.ra2 = self.next[second]
        queue.count -= 1
        self.credits[output] -= 1
        self.egress[output].slots.append(self.data[head])
        self.data[head] = None
        self._release(head, output)
        return head // ROWS

    # REPAIR

    def _start_repair(self, q):
        self.queues[q].state = REPAIR
        if self.walk is None:
            self._begin_walk(q)
        else:
            self.repair_waiting.append(q)

    def _begin_walk(self, q):
        queue = self.queues[q]
        self.walk = Walk(queue=q, wp2=queue.tail, frozen=queue.count)

    # The test runs only after exactly n-1 reads, where both single-fault
    # cases reach the head. Testing at every step stops early on a next
    # fault that points further into the same queue.
    def _walk_step(self):
        walk = self.walk
        if walk is None:
            return
        walk.wp1 = walk.wp2
        walk.wp2 = self.prev[walk.wp2]
        walk.reads += 1
        if walk.reads < walk.frozen - 1:
            return
        queue = self.queues[walk.queue]
        if walk.wp2 == queue.ra1:
            queue.ra2 = walk.wp1
            queue.state = NORMAL
        elif walk.wp1 == queue.ra2:
            self._write_pointer(self.prev, queue.ra2, queue.ra1)
            queue.state = NORMAL
        else:
            queue.state = FAILED
            self.reinit_required = True
        if queue.state == NORMAL:
            self.repair_count = min(self.repair_count + 1, SATURATE)
        self.walk = None
        if self.repair_waiting:
            self._begin_walk(self.repair_waiting.popleft())

    # EGRESS

    def _send_beats(self):
        for output, egress in enumerate(self.egress):
            if not egress.slots:
                continue
            egress.beat += 1
            if egress.beat == BEATS:
                egress.beat = 0
                self.sent.append((output, egress.slots.popleft()))

    # BIST AND REINITIALIZATION

    def _bist_cycle(self):
        for macro, bist in enumerate(self.bist):
            if not bist.busy:
                continue
            bist.remaining -= 1
            if bist.remaining == 0:
                bist.busy = False
                bist.done = True
                bist.fail = self.fault.stuck_macro == macro
                bist.row = self.fault.stuck_row if bist.fail else 0

    def _reinit_cycle(self):
        if self.reinit_busy and self.walk is None:
            self._clear_table()
            self.drop_count = 0
            self.reinit_busy = False
            self.reinit_required = False

    def bist_busy(self):
        return any(bist.busy for bist in self.bist)

    def idle(self):
        return (not any(self.staging) and self.buffer_used() == 0
                and not any(egress.slots for egress in self.egress)
                and self.walk is None and not self.reinit_busy)

    # ONE CLOCK CYCLE

    def cycle(self, count=1):
        for _ in range(count):
            self._bist_cycle()
            self._walk_step()
            read_bank = self._pick()
            self._write_cell(read_bank)
            self._send_beats()
            self._reinit_cycle()
            self.cycle_count += 1

    # REGISTERS

    def status(self):
        bits = {
            ST_REINIT_BUSY: self.reinit_busy,
            ST_IDLE: self.idle(),
            ST_BIST_BUSY: self.bist_busy(),
            ST_REINIT_REFUSED: self.reinit_refused,
            ST_BIST_REFUSED: self.bist_refused,
            ST_CREDIT_OVERFLOW: self.credit_overflow,
            ST_QUEUE_FAILED: any(queue.state == FAILED for queue in self.queues),
            ST_REINIT_REQUIRED: self.reinit_required,
            ST_ENABLE_REFUSED: self.enable_refused,
        }
        return sum(1 << bit for bit, value in bits.items() if value)

    def _state_mask(self, state):
        return sum(1 << q for q, queue in enumerate(self.queues) if queue.state == state)

    def read_register(self, addr):
        if addr == REG_ID:
            return ID_VALUE
        if addr == REG_CONTROL:
            return int(self.traffic_enable)
        if addr == REG_STATUS:
            return self.status()
        if addr == REG_QUEUE_FAILED:
            return self._state_mask(FAILED)
        if addr == REG_QUEUE_REPAIR:
            return self._state_mask(REPAIR)
        if addr == REG_DROP_COUNT:
            return self.drop_count
        if addr == REG_REPAIR_COUNT:
            return self.repair_count
        if addr == REG_BUFFER_USED:
            return self.buffer_used()
        if REG_BIST_BASE <= addr < REG_BIST_BASE + 4 * MACROS and addr % 4 == 0:
            bist = self.bist[(addr - REG_BIST_BASE) // 4]
            return int(bist.busy) | int(bist.done) << 1 | int(bist.fail) << 2 | bist.row << 8
        if REG_QUEUE_BASE <= addr < REG_QUEUE_BASE + 4 * QUEUES and addr % 4 == 0:
            queue = self.queues[(addr - REG_QUEUE_BASE) // 4]
            return queue.count | queue.state << 16
        if REG_CREDIT_BASE <= addr < REG_CREDIT_BASE + 4 * PORTS and addr % 4 == 0:
            return self.credits[(addr - REG_CREDIT_BASE) // 4]
        return 0

    def write_register(self, addr, value):
        if addr == REG_CONTROL:
            if value & 1 and self.reinit_required:
                self.traffic_enable = False
                self.enable_refused = True
            else:
                self.traffic_enable = bool(value & 1)
        elif addr == REG_COMMAND and value & 1:
            self._request_reinit()
        elif REG_BIST_BASE <= addr < REG_BIST_BASE + 4 * MACROS and addr % 4 == 0:
            if value & 1:
                self._start_bist((addr - REG_BIST_BASE) // 4)

    def _request_reinit(self):
        if self.traffic_enable or self.bist_busy():
            self.reinit_refused = True
            return
        self.reinit_refused = False
        self.reinit_busy = True

    def _start_bist(self, macro):
        bist = self.bist[macro]
        if bist.busy:
            return
        if self.traffic_enable or not self.idle() or self.reinit_busy:
            self.bist_refused = True
            return
        self.bist_refused = False
        self.reinit_required = True
        self.bist[macro] = Bist(busy=True, remaining=bist_cycles(macro))
