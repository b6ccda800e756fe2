from collections import deque

LANES = 4
HEAPS = 16
MQ_DEPTH = 24
REPLAY_DEPTH = 64
STACK_DEPTH = 512
REVISION = 0xA0

PAGE_SHIFT = 14
KEY_MASK = (1 << 26) - 1
PPN_MASK = (1 << 26) - 1
PAGE_MASK = (1 << 22) - 1

CAUSE_L1_NOT_PRESENT = 1
CAUSE_BEYOND_LIMIT = 2
CAUSE_WALK_READ_ERROR = 3
CAUSE_ENTRY_WRITE_ERROR = 4
CAUSE_HEAP_ERROR = 5
CAUSE_HEAP_DISABLED = 6

IRQ_FAULT = 1
IRQ_POOL_EMPTY = 2
IRQ_DATA_ERROR = 4
IRQ_POOL_ERROR = 8


# MEMORY
class Memory:
    """Sparse byte memory with address ranges that answer with an error."""

    def __init__(self):
        self.bytes = {}
        self.read_errors = []
        self.write_errors = []

    def read(self, address, size):
        value = 0
        for i in range(size):
            value |= self.bytes.get(address + i, 0) << (8 * i)
        return value

    def write(self, address, value, size, strobe=None):
        for i in range(size):
            if strobe is None or (strobe >> i) & 1:
                self.bytes[address + i] = (value >> (8 * i)) & 0xFF

    def read64(self, address):
        return self.read(address, 8)

    def write64(self, address, value):
        self.write(address, value, 8)

    def read_fails(self, address):
        return any(low <= address < high for low, high in self.read_errors)

    def write_fails(self, address):
        return any(low <= address < high for low, high in self.write_errors)

    def image(self):
        return {address: value for address, value in self.bytes.items() if value}


class Heap:
    def __init__(self):
        self.root = 0
        self.limit = 0
        self.enable = False
        self.pending = False
        self.error = False


class Entry:
    def __init__(self, key, order):
        self.key = key
        self.order = order
        self.state = "GRANT"
        self.ppn = None
        self.matchable = True

    @property
    def heap(self):
        return self.key >> 22


class Write:
    def __init__(self, port, address, data, strobe):
        self.port = port
        self.address = address & ((1 << 40) - 1)
        self.data = data & ((1 << 128) - 1)
        self.strobe = strobe & 0xFFFF

    @property
    def key(self):
        return (self.address >> PAGE_SHIFT) & KEY_MASK


# MODEL
class BackstayModel:
    """Transaction-level reference of one Backstay-MMU instance, without timing.

    Every walk, grant, entry write and pool refill read completes before the
    next call, except a grant that finds the pool empty: that entry waits in
    GRANT, and the writes that meet it wait in their port's replay FIFO until
    the driver adds pages or disables the heap. Translations made since the
    last sweep are taken as cached, which is exact while a test touches no more
    pages of one L2 set than the set has ways.
    """

    def __init__(self, memory=None):
        self.memory = memory if memory is not None else Memory()
        self.heaps = [Heap() for _ in range(HEAPS)]
        self.entries = []
        self.entry_order = 0
        self.replay = [deque() for _ in range(LANES)]
        self.backlog = [deque() for _ in range(LANES)]
        self.translated = {}
        self.stack = []
        self.pool_base = 0
        self.pool_size = 0
        self.pool_producer = 0
        self.pool_consumer = 0
        self.pool_run = False
        self.pool_error = False
        self.irq_status = 0
        self.irq_enable = 0
        self.fault_valid = False
        self.fault_heap = 0
        self.fault_cause = 0
        self.fault_address = 0
        self.discard_count = 0
        self.data_error_count = 0
        self.data_error_valid = False
        self.data_error_address = 0
        self.pool_empty_seen = False
        self.issued = []
        self.discarded = []
        self.walk_reads = 0

    # PORT WRITES
    def write(self, port, address, data, strobe=0xFFFF):
        self._close_faults()
        write = Write(port, address, data, strobe)
        if self.backlog[port]:
            self.backlog[port].append(write)
            return
        if not self._decide(write):
            self.backlog[port].append(write)
        self._grant_waiting()
        self._note_pool_empty()

    def _decide(self, write):
        """Returns False when the port must hold the write with ready low."""
        key = write.key
        heap = self.heaps[key >> 22]
        if not heap.enable:
            self._discard(write, "disabled")
            self._record_fault(key >> 22, CAUSE_HEAP_DISABLED, write.address & ~0xF)
            return True

        entry = self._match(key)
        if entry is not None:
            if entry.state == "FAULT":
                self._discard(write, "fault")
                return True
            if entry.state != "DRAIN" or self._references(write.port, entry):
                return self._append(write, entry)
            self._issue(write, entry.ppn)
            return True

        if key in self.translated:
            self._issue(write, self.translated[key])
            return True

        if len(self.replay[write.port]) >= REPLAY_DEPTH:
            return False
        if len(self.entries) >= MQ_DEPTH:
            return False
        return self._miss(write, heap)

    def _match(self, key):
        for entry in self.entries:
            if entry.matchable and entry.key == key:
                return entry
        return None

    # A faulted entry matches only for the rest of the call in which it faulted, which stands
    # for the hub's leave delay. Later writes to its page miss and walk again, while the entry
    # stays live for the replays that reference it.
    def _close_faults(self):
        for entry in self.entries:
            if entry.state == "FAULT":
                entry.matchable = False

    def _references(self, port, entry):
        return any(item[1] is entry for item in self.replay[port])

    def _append(self, write, entry):
        if len(self.replay[write.port]) >= REPLAY_DEPTH:
            return False
        self.replay[write.port].append((write, entry))
        return True

    # WALK
    def _miss(self, write, heap):
        key = write.key
        heap_index = key >> 22
        page = key & PAGE_MASK
        page_address = key << PAGE_SHIFT
        if heap.error:
            return self._walk_fault(write, heap_index, CAUSE_HEAP_ERROR, page_address)
        if page >= heap.limit:
            return self._walk_fault(write, heap_index, CAUSE_BEYOND_LIMIT, page_address)

        level1_address = (heap.root << PAGE_SHIFT) + 8 * (page >> 11)
        self.walk_reads += 1
        if self.memory.read_fails(level1_address):
            return self._walk_fault(write, heap_index, CAUSE_WALK_READ_ERROR, page_address)
        level1 = self.memory.read64(level1_address)
        if not level1 & 1:
            return self._walk_fault(write, heap_index, CAUSE_L1_NOT_PRESENT, page_address)

        level2_address = (((level1 >> PAGE_SHIFT) & PPN_MASK) << PAGE_SHIFT) + 8 * (page & 0x7FF)
        self.walk_reads += 1
        if self.memory.read_fails(level2_address):
            return self._walk_fault(write, heap_index, CAUSE_WALK_READ_ERROR, page_address)
        level2 = self.memory.read64(level2_address)
        if level2 & 1:
            ppn = (level2 >> PAGE_SHIFT) & PPN_MASK
            self.translated[key] = ppn
            self._issue(write, ppn)
            return True

        entry = Entry(key, self.entry_order)
        entry.level2_address = level2_address
        self.entry_order += 1
        self.entries.append(entry)
        self.replay[write.port].append((write, entry))

        # An older entry waits only while the stack is empty, so a direct pop keeps oldest-first.
        ppn = self._pop()
        if ppn is None:
            self._note_pool_empty()
        else:
            self._entry_write(entry, ppn)
            self._drain_all()
        return True

    def _pool_empty(self):
        return any(entry.state == "GRANT" for entry in self.entries)

    # The interrupt is raised as STATUS pool empty rises, not for every entry that waits.
    def _note_pool_empty(self):
        empty = self._pool_empty()
        if empty and not self.pool_empty_seen:
            self.irq_status |= IRQ_POOL_EMPTY
        self.pool_empty_seen = empty

    def _walk_fault(self, write, heap_index, cause, address):
        self._record_fault(heap_index, cause, address)
        self._discard(write, "fault")
        return True

    def _grant_waiting(self):
        """Serves entries waiting in GRANT, oldest first (one order the interface allows), then drains and retries."""
        changed = True
        while changed:
            changed = False
            waiting = sorted((e for e in self.entries if e.state == "GRANT"),
                             key=lambda e: e.order)
            for entry in waiting:
                if not self.heaps[entry.heap].enable:
                    continue
                ppn = self._pop()
                if ppn is None:
                    break
                self._entry_write(entry, ppn)
                changed = True
            if self._drain_all():
                changed = True
            if self._retry_backlogs():
                changed = True
            self._settle_enables()

    def _entry_write(self, entry, ppn):
        if self.memory.write_fails(entry.level2_address):
            self._push(ppn)
            self.heaps[entry.heap].error = True
            self._record_fault(entry.heap, CAUSE_ENTRY_WRITE_ERROR, entry.key << PAGE_SHIFT)
            entry.state = "FAULT"
            return
        self.memory.write64(entry.level2_address, (ppn << PAGE_SHIFT) | 1)
        entry.ppn = ppn
        entry.state = "DRAIN"
        self.translated[entry.key] = ppn

    # REPLAY
    def _drain_all(self):
        progress = False
        for port in range(LANES):
            fifo = self.replay[port]
            while fifo and fifo[0][1].state in ("DRAIN", "FAULT"):
                write, entry = fifo.popleft()
                if entry.state == "DRAIN":
                    self._issue(write, entry.ppn)
                else:
                    self._discard(write, "fault")
                progress = True
        self._retire_entries()
        return progress

    def _retire_entries(self):
        referenced = {id(item[1]) for fifo in self.replay for item in fifo}
        self.entries = [entry for entry in self.entries
                        if entry.state not in ("DRAIN", "FAULT") or id(entry) in referenced]

    def _retry_backlogs(self):
        progress = False
        for port in range(LANES):
            while self.backlog[port]:
                if not self._decide(self.backlog[port][0]):
                    break
                self.backlog[port].popleft()
                progress = True
        return progress

    # ISSUE AND DISCARD
    def _issue(self, write, ppn):
        physical = (ppn << PAGE_SHIFT) | (write.address & 0x3FF0)
        if self.memory.write_fails(physical):
            self.data_error_count = (self.data_error_count + 1) & 0xFFFFFFFF
            if not self.data_error_valid:
                self.data_error_valid = True
                self.data_error_address = physical
            self.irq_status |= IRQ_DATA_ERROR
        else:
            self.memory.write(physical, write.data, 16, write.strobe)
        self.issued.append((write.port, physical, write.data, write.strobe))

    def _discard(self, write, reason):
        self.discard_count = (self.discard_count + 1) & 0xFFFFFFFF
        self.discarded.append((write.port, write.address, reason))

    def _record_fault(self, heap_index, cause, address):
        self.irq_status |= IRQ_FAULT
        if not self.fault_valid:
            self.fault_valid = True
            self.fault_heap = heap_index
            self.fault_cause = cause
            self.fault_address = address

    # FREE STACK AND POOL
    def _pop(self):
        if not self.stack:
            return None
        ppn = self.stack.pop()
        self._refill()
        return ppn

    def _push(self, ppn):
        self.stack.append(ppn)

    def _refill(self):
        while (self.pool_run and self.pool_size
               and self.pool_consumer != self.pool_producer
               and STACK_DEPTH - len(self.stack) >= 2):
            address = self.pool_base + 8 * self.pool_consumer
            if self.memory.read_fails(address):
                self.pool_run = False
                self.pool_error = True
                self.irq_status |= IRQ_POOL_ERROR
                return
            word = self.memory.read64(address)
            self.stack.append(word & PPN_MASK)
            self.stack.append((word >> 32) & PPN_MASK)
            self.pool_consumer = (self.pool_consumer + 1) % self.pool_size

    # HEAP ENABLE AND DISABLE
    def _disable(self, heap_index):
        heap = self.heaps[heap_index]
        heap.enable = False
        heap.pending = False
        for entry in self.entries:
            if entry.heap == heap_index and entry.state == "GRANT":
                entry.state = "FAULT"
        self._drain_all()
        self._retry_backlogs()

    def _settle_enables(self):
        for heap_index, heap in enumerate(self.heaps):
            if heap.pending and not self._heap_live(heap_index):
                heap.pending = False
                heap.enable = True
                heap.error = False
                self.translated.clear()

    def _heap_live(self, heap_index):
        return any(entry.heap == heap_index for entry in self.entries)

    def _update(self):
        self._refill()
        self._grant_waiting()
        self._note_pool_empty()

    # REGISTERS
    # An access with HADDR[1:0] not zero ends with ERROR and has no effect.
    def reg_write(self, offset, value):
        if offset & 3:
            return False
        self._close_faults()
        value &= 0xFFFFFFFF

        # Refill reads complete within a call, so no read is in flight here and a stop takes
        # effect at once.
        stopped = not self.pool_run
        if offset == 0x008:
            self.irq_status &= ~value & 0xF
        elif offset == 0x00C:
            self.irq_enable = value & 0xF
        elif offset == 0x010:
            self.fault_valid = False
            self.fault_heap = self.fault_cause = self.fault_address = 0
        elif offset == 0x020 and stopped:
            self.pool_base = (self.pool_base & ~0xFFFFFFFF) | (value & ~0x7)
        elif offset == 0x024 and stopped:
            self.pool_base = (self.pool_base & 0xFFFFFFFF) | ((value & 0xFF) << 32)
        elif offset == 0x028 and stopped:
            self.pool_size = value & 0xFFFFF
            if self.pool_consumer >= self.pool_size:
                self.pool_consumer = 0
        elif offset == 0x02C:
            self.pool_producer = value & 0xFFFFF
        elif offset == 0x034:
            if value & 1:
                self.pool_run = True
                self.pool_error = False
            else:
                self.pool_run = False
        elif offset == 0x040:
            self.discard_count = 0
        elif offset == 0x044:
            self.data_error_count = 0
            self.data_error_valid = False
            self.data_error_address = 0
        elif 0x100 <= offset < 0x200 and offset % 16 != 12:
            self._heap_write((offset - 0x100) // 16, offset % 16, value)
        self._update()
        return True

    def _heap_write(self, heap_index, field, value):
        heap = self.heaps[heap_index]
        locked = heap.enable or heap.pending
        if field == 0 and not locked:
            heap.root = value & PPN_MASK
        elif field == 4 and not locked:
            heap.limit = value & PAGE_MASK
        elif field == 8:
            if value & 1:
                if not heap.enable:
                    heap.pending = True
            else:
                self._disable(heap_index)

    def reg_read(self, offset):
        if offset & 3:
            return None
        if offset == 0x000:
            return REVISION
        if offset == 0x004:
            return self.status()
        if offset == 0x008:
            return self.irq_status
        if offset == 0x00C:
            return self.irq_enable
        if offset == 0x010:
            if not self.fault_valid:
                return 0
            return (1 << 31) | (self.fault_heap << 16) | self.fault_cause
        if offset == 0x014:
            return self.fault_address & 0xFFFFFFFF
        if offset == 0x018:
            return (self.fault_address >> 32) & 0xFF
        if offset == 0x01C:
            return sum(1 << h for h in range(HEAPS) if self._heap_live(h))
        if offset == 0x020:
            return self.pool_base & 0xFFFFFFF8
        if offset == 0x024:
            return (self.pool_base >> 32) & 0xFF
        if offset == 0x028:
            return self.pool_size
        if offset == 0x02C:
            return self.pool_producer
        if offset == 0x030:
            return self.pool_consumer
        if offset == 0x034:
            return int(self.pool_run)
        if offset == 0x038:
            return len(self.stack)
        if offset == 0x040:
            return self.discard_count
        if offset == 0x044:
            return self.data_error_count
        if offset == 0x048:
            return self.data_error_address & 0xFFFFFFFF
        if offset == 0x04C:
            return (self.data_error_address >> 32) & 0xFF
        if 0x050 <= offset <= 0x05C:
            return 0
        if 0x100 <= offset < 0x200:
            heap = self.heaps[(offset - 0x100) // 16]
            field = offset % 16
            if field == 0:
                return heap.root
            if field == 4:
                return heap.limit
            if field == 8:
                return int(heap.enable) | (int(heap.pending) << 1) | (int(heap.error) << 2)
        return 0

    def status(self):
        busy = (self.entries or any(self.replay) or any(self.backlog)
                or any(heap.pending for heap in self.heaps))
        waiting = self._pool_empty()
        return (int(not busy) | (int(waiting) << 2) | (int(not self.pool_run) << 3)
                | (int(self.pool_error) << 4))

    @property
    def fault_irq(self):
        return int(bool(self.irq_status & self.irq_enable))

    # RESULTS
    def counters(self):
        return {
            "discard": self.discard_count,
            "data_error": self.data_error_count,
            "data_error_address": self.data_error_address if self.data_error_valid else None,
            "fault": (self.fault_heap, self.fault_cause, self.fault_address) if self.fault_valid else None,
            "irq_status": self.irq_status,
            "free": len(self.stack),
        }

    def issued_by_port(self, port):
        return [item for item in self.issued if item[0] == port]
