from collections import deque
from dataclasses import dataclass, field

PORTS = 16
BANKS = 32
WORDS = 512
WORD_MASK = (1 << 64) - 1
REQUESTERS = PORTS + 1          # round-robin positions, the DMA requester is last
DMA_POSITION = PORTS
DMA_WRITE = 16                  # winner codes of the two DMA lanes
DMA_READ = 17
RETURN_LATENCY = 5

SPM_BEATS = 8192
BEAT_BYTES = 16
PAGE_BYTES = 4096
BEATS_PER_PAGE = PAGE_BYTES // BEAT_BYTES
MAX_BURST = 256
ADDRESS_MASK = (1 << 40) - 1

TLB_SETS = 4
TLB_WAYS = 4
QUEUE_DEPTH = 4
DESCRIPTOR_SLOTS = 8
MOVERS = 4
PENDING_ENTRIES = 4

OKAY = 0
SLVERR = 2
DECERR = 3


# BANK ARBITER

class BankArbiter:
    def __init__(self):
        self.pointer = 0
        self.flag = False       # True hands the next shared DMA grant to the read lane

    def arbitrate(self, lanes, dma_write=False, dma_read=False):
        for k in range(REQUESTERS):
            position = (self.pointer + k) % REQUESTERS
            if position < PORTS:
                if lanes >> position & 1:
                    self.pointer = (position + 1) % REQUESTERS
                    return position
            elif dma_write or dma_read:
                if dma_write and dma_read:
                    winner = DMA_READ if self.flag else DMA_WRITE
                    self.flag = not self.flag
                else:
                    winner = DMA_WRITE if dma_write else DMA_READ
                self.pointer = 0
                return winner
        return None


# SPM STORAGE

def beat_location(beat):
    beat %= SPM_BEATS
    pair = beat >> 9
    return 2 * pair, 2 * pair + 1, beat & (WORDS - 1)


class Spm:
    def __init__(self):
        self.banks = [[0] * WORDS for _ in range(BANKS)]

    def read_word(self, bank, address):
        return self.banks[bank][address]

    def write_word(self, bank, address, data):
        self.banks[bank][address] = data & WORD_MASK

    def read_beat(self, beat):
        even, odd, word = beat_location(beat)
        return self.banks[even][word] | self.banks[odd][word] << 64

    def write_beat(self, beat, data):
        even, odd, word = beat_location(beat)
        self.banks[even][word] = data & WORD_MASK
        self.banks[odd][word] = data >> 64 & WORD_MASK


# REQUEST PIPELINE

@dataclass
class PortRequest:
    write: bool
    bank: int
    address: int
    data: int = 0
    owned: bool = False


@dataclass
class DmaBeat:
    beat: int
    data: int = 0
    tag: int = 0
    done: list = field(default_factory=lambda: [False, False])


@dataclass
class Cycle:
    ready: list
    rsp_valid: list
    rsp_rdata: list
    dmaw_ready: bool
    dmar_ready: bool
    dmaw_retire: list           # tags of write beats whose halves have both been granted
    dmar_rvalid: list
    dmar_rdata: list
    denied: int


class Hub:
    """One call of step() is one clk_core edge. Its inputs are those driven in the
    cycle before the edge, and the returned Cycle holds the outputs seen after it."""

    def __init__(self, ready_delay=1):
        self.ready_delay = ready_delay
        self.reset()

    def reset(self):
        self.spm = Spm()
        self.owner = [0] * BANKS
        self.denied = 0
        self.arbiters = [BankArbiter() for _ in range(BANKS)]
        self.input_reg = [None] * PORTS
        self.skid_reg = [None] * PORTS
        self.write_beats = []
        self.read_beats = []
        self.returns = deque([None] * (RETURN_LATENCY - 1))
        self.dma_returns = deque([None] * (RETURN_LATENCY - 1))
        self.cycles_since_reset = 0

    @property
    def core_ready(self):
        return self.cycles_since_reset >= self.ready_delay

    def ready(self, port):
        return self.core_ready and self.skid_reg[port] is None

    def dmaw_ready(self):
        return self.core_ready and len(self.write_beats) < 2

    def dmar_ready(self):
        return self.core_ready and len(self.read_beats) < 2

    def _oldest_open(self, beats, half):
        for beat in beats:
            if not beat.done[half]:
                return beat
        return None

    def step(self, requests=None, dma_write=None, dma_read=None, owner_write=None,
             denied_clear=0):
        requests = requests or {}
        # a denial in the cycle of a clear leaves the bit set
        self.denied &= ~denied_clear
        port_ready = [self.ready(p) for p in range(PORTS)]
        write_ready = self.dmaw_ready()
        read_ready = self.dmar_ready()

        # replica arbitration on the input registers and DMA issue registers
        leaves = [False] * PORTS
        retire = []
        responses = [None] * PORTS
        dma_data = [None, None]
        lanes = [0] * BANKS
        for port, request in enumerate(self.input_reg):
            if request is None:
                continue
            if request.owned:
                lanes[request.bank] |= 1 << port
            else:
                leaves[port] = True
                self.denied |= 1 << port
                if not request.write:
                    responses[port] = 0

        write_halves = {}
        read_halves = {}
        for half in (0, 1):
            beat = self._oldest_open(self.write_beats, half)
            if beat is not None:
                write_halves[beat_location(beat.beat)[half]] = (beat, half)
            beat = self._oldest_open(self.read_beats, half)
            if beat is not None:
                read_halves[beat_location(beat.beat)[half]] = (beat, half)

        for bank in range(BANKS):
            winner = self.arbiters[bank].arbitrate(
                lanes[bank], bank in write_halves, bank in read_halves)
            if winner is None:
                continue
            if winner < PORTS:
                request = self.input_reg[winner]
                leaves[winner] = True
                if request.write:
                    self.spm.write_word(bank, request.address, request.data)
                else:
                    responses[winner] = self.spm.read_word(bank, request.address)
            elif winner == DMA_WRITE:
                beat, half = write_halves[bank]
                word = beat_location(beat.beat)[2]
                self.spm.write_word(bank, word, beat.data >> 64 * half)
                beat.done[half] = True
            else:
                beat, half = read_halves[bank]
                word = beat_location(beat.beat)[2]
                dma_data[half] = self.spm.read_word(bank, word)
                beat.done[half] = True

        while self.write_beats and all(self.write_beats[0].done):
            retire.append(self.write_beats.pop(0).tag)
        while self.read_beats and all(self.read_beats[0].done):
            self.read_beats.pop(0)

        # return path, a fixed delay from the grant
        self.returns.append(responses)
        self.dma_returns.append(dma_data)
        out = self.returns.popleft()
        dma_out = self.dma_returns.popleft()

        # input and skid registers
        for port in range(PORTS):
            if leaves[port]:
                self.input_reg[port] = self.skid_reg[port]
                self.skid_reg[port] = None

        # acceptance samples the ownership table before this edge writes it
        for port, (write, bank, address, data) in requests.items():
            if not port_ready[port]:
                continue
            request = PortRequest(bool(write), bank, address & (WORDS - 1),
                                  data & WORD_MASK, bool(self.owner[bank] >> port & 1))
            if self.input_reg[port] is None:
                self.input_reg[port] = request
            else:
                self.skid_reg[port] = request
        if dma_write is not None and write_ready:
            beat, data, tag = dma_write
            self.write_beats.append(DmaBeat(beat % SPM_BEATS, data, tag))
        if dma_read is not None and read_ready:
            self.read_beats.append(DmaBeat(dma_read % SPM_BEATS))

        if owner_write is not None:
            bank, mask = owner_write
            self.owner[bank] = mask & 0xFFFF
        self.cycles_since_reset += 1

        return Cycle(
            ready=[self.ready(p) for p in range(PORTS)],
            rsp_valid=[out is not None and out[p] is not None for p in range(PORTS)],
            rsp_rdata=[(out[p] or 0) if out is not None else 0 for p in range(PORTS)],
            dmaw_ready=self.dmaw_ready(),
            dmar_ready=self.dmar_ready(),
            dmaw_retire=retire,
            dmar_rvalid=[dma_out is not None and dma_out[h] is not None for h in (0, 1)],
            dmar_rdata=[(dma_out[h] or 0) if dma_out is not None else 0 for h in (0, 1)],
            denied=self.denied,
        )


# DESCRIPTORS

@dataclass
class Descriptor:
    to_memory: bool
    tag: int
    vaddr: int
    row_beats: int
    rows: int
    stride: int
    bank_stride: int
    bank_offset: int
    reserved: int = 0

    @classmethod
    def decode(cls, word):
        return cls(
            to_memory=bool(word >> 127 & 1),
            reserved=(word >> 124 & 0x7) | (word >> 26 & 0x3) << 3,
            tag=word >> 116 & 0xFF,
            vaddr=word >> 76 & ADDRESS_MASK,
            row_beats=word >> 64 & 0xFFF,
            rows=word >> 52 & 0xFFF,
            stride=word >> 28 & 0xFFFFFF,
            bank_stride=word >> 13 & 0x1FFF,
            bank_offset=word & 0x1FFF,
        )

    def encode(self):
        return (int(self.to_memory) << 127 | (self.reserved & 0x7) << 124
                | self.tag << 116 | self.vaddr << 76 | self.row_beats << 64
                | self.rows << 52 | self.stride << 28 | (self.reserved >> 3 & 0x3) << 26
                | self.bank_stride << 13 | self.bank_offset)

    def malformed(self):
        # Low address and stride bits are treated like reserved bits because a
        # beat must start on a 16-byte boundary.
        return (self.row_beats == 0 or self.rows == 0 or self.reserved != 0
                or self.vaddr & 0xF != 0 or self.stride & 0xF != 0)

    def spm_beat(self, row, index):
        return (self.bank_offset + row * self.bank_stride + index) % SPM_BEATS

    def row_address(self, row):
        return (self.vaddr + row * self.stride) & ADDRESS_MASK


@dataclass
class Piece:
    row: int
    first: int                  # first beat of the row in this piece
    beats: int
    vaddr: int

    @property
    def vpn(self):
        return self.vaddr >> 12


def pieces(descriptor):
    for row in range(descriptor.rows):
        first = 0
        while first < descriptor.row_beats:
            vaddr = (descriptor.row_address(row) + BEAT_BYTES * first) & ADDRESS_MASK
            room = (PAGE_BYTES - (vaddr & (PAGE_BYTES - 1))) // BEAT_BYTES
            beats = min(room, descriptor.row_beats - first)
            assert beats <= MAX_BURST
            yield Piece(row, first, beats, vaddr)
            first += beats


# TLB

class Tlb:
    def __init__(self):
        self.flush()

    def flush(self):
        # A flush leaves the sets exactly as reset does, tree bits included.
        self.valid = [[False] * TLB_WAYS for _ in range(TLB_SETS)]
        self.vpn = [[0] * TLB_WAYS for _ in range(TLB_SETS)]
        self.ppn = [[0] * TLB_WAYS for _ in range(TLB_SETS)]
        self.tree = [[0, 0, 0] for _ in range(TLB_SETS)]   # root, ways 0-1, ways 2-3

    def victim(self, index):
        root, left, right = self.tree[index]
        if root == 0:
            return left
        return 2 + right

    def touch(self, index, way):
        tree = self.tree[index]
        if way < 2:
            tree[0] = 1
            tree[1] = 1 - way
        else:
            tree[0] = 0
            tree[2] = 3 - way

    def find(self, vpn):
        index = vpn & (TLB_SETS - 1)
        for way in range(TLB_WAYS):
            if self.valid[index][way] and self.vpn[index][way] == vpn:
                return index, way
        return None

    def lookup(self, vpn):
        hit = self.find(vpn)
        if hit is None:
            return None
        index, way = hit
        self.touch(index, way)
        return self.ppn[index][way]

    def install(self, vpn, ppn):
        if self.find(vpn) is not None:
            return None
        index = vpn & (TLB_SETS - 1)
        # The victim is the tree's way even when another way of the set is empty.
        way = self.victim(index)
        self.valid[index][way] = True
        self.vpn[index][way] = vpn
        self.ppn[index][way] = ppn
        self.touch(index, way)
        return way


# TRANSLATION UNIT

@dataclass
class Burst:
    slot: int
    mover: int
    to_memory: bool
    paddr: int
    beats: int
    spm_beats: list
    epoch: int

    @property
    def awlen(self):
        return self.beats - 1


@dataclass
class Transfer:
    descriptor: Descriptor
    pieces: deque
    in_flight: int = 0
    error: bool = False
    stopped: bool = False       # faulted, issues no more pieces
    done: bool = False
    carried: tuple = None       # (vpn, ppn) handed over by the MMU response


@dataclass
class PendingEntry:
    vpn: int
    waiters: list
    sent: bool = False
    stale: bool = False


class Translator:
    """Transaction model of glen_xlat. A resumed descriptor goes before a new one,
    the lowest free mover takes it, and the lowest pending entry asks the MMU
    first. These are model policies that the RTL need not share."""

    def __init__(self):
        self.queue = deque()
        self.slots = [None] * DESCRIPTOR_SLOTS
        self.movers = [None] * MOVERS
        self.resume = deque()               # slots ready to continue after a miss
        self.unparked = deque()             # slots waiting for a free pending entry
        self.pending = [None] * PENDING_ENTRIES
        self.tlb = Tlb()
        self.completions = deque()
        self.epoch = 0
        self.older_bursts = 0                # bursts translated before the last flush

    # descriptor port
    def desc_ready(self):
        return len(self.queue) < QUEUE_DEPTH

    def offer(self, word):
        if not self.desc_ready():
            return False
        self.queue.append(Descriptor.decode(word))
        return True

    def _free_slot(self):
        for slot, transfer in enumerate(self.slots):
            if transfer is None:
                return slot
        return None

    # movers
    def issue(self):
        """Each mover issues at most one piece. Returns the bursts issued."""
        bursts = []
        for mover in range(MOVERS):
            if self.movers[mover] is None:
                if self.resume:
                    self.movers[mover] = self.resume.popleft()
                elif self.queue and self._free_slot() is not None:
                    slot = self._free_slot()
                    descriptor = self.queue.popleft()
                    self.slots[slot] = Transfer(descriptor, deque(pieces(descriptor))
                                                if not descriptor.malformed() else deque())
                    if descriptor.malformed():
                        self.slots[slot].error = True
                        self._finish(slot)
                        continue
                    self.movers[mover] = slot
                else:
                    continue
            slot = self.movers[mover]
            transfer = self.slots[slot]
            piece = transfer.pieces[0]
            ppn = self.tlb.lookup(piece.vpn)
            if transfer.carried is not None:
                # The response's own translation is used, so an eviction since
                # then cannot make the descriptor miss again.
                vpn, carried_ppn = transfer.carried
                transfer.carried = None
                if vpn == piece.vpn:
                    ppn = carried_ppn
            if ppn is None:
                self.movers[mover] = None
                self._park(slot, piece.vpn)
                continue
            transfer.pieces.popleft()
            transfer.in_flight += 1
            paddr = ppn << 12 | piece.vaddr & (PAGE_BYTES - 1)
            spm = [transfer.descriptor.spm_beat(piece.row, piece.first + i)
                   for i in range(piece.beats)]
            bursts.append(Burst(slot, mover, transfer.descriptor.to_memory, paddr,
                                piece.beats, spm, self.epoch))
            if not transfer.pieces:
                self.movers[mover] = None
        return bursts

    def _park(self, slot, vpn):
        for entry in self.pending:
            if entry is not None and entry.vpn == vpn:
                entry.waiters.append(slot)
                return
        for index, entry in enumerate(self.pending):
            if entry is None:
                waiters = [slot] + [s for s, v in self.unparked if v == vpn]
                self.unparked = deque((s, v) for s, v in self.unparked if v != vpn)
                self.pending[index] = PendingEntry(vpn, waiters)
                return
        self.unparked.append((slot, vpn))

    def _release_entry(self, index):
        self.pending[index] = None
        while self.unparked and None in self.pending:
            slot, vpn = self.unparked.popleft()
            self._park(slot, vpn)

    # MMU port
    def mmu_request(self):
        for index, entry in enumerate(self.pending):
            if entry is not None and not entry.sent:
                entry.sent = True
                return index, entry.vpn
        return None

    def mmu_response(self, index, ppn, fault=False):
        entry = self.pending[index]
        assert entry is not None and entry.sent, "response without a request"
        if entry.stale:
            entry.stale = False
            entry.sent = False
            return
        if not fault:
            self.tlb.install(entry.vpn, ppn)
        for slot in entry.waiters:
            transfer = self.slots[slot]
            if fault:
                transfer.error = True
                transfer.stopped = True
                transfer.pieces.clear()
                self._finish(slot)
            else:
                transfer.carried = (entry.vpn, ppn)
                self.resume.append(slot)
        self._release_entry(index)

    # AXI
    def burst_end(self, burst, resp=OKAY):
        transfer = self.slots[burst.slot]
        transfer.in_flight -= 1
        if resp in (SLVERR, DECERR):
            transfer.error = True
        if burst.epoch < self.epoch:
            self.older_bursts -= 1
        self._finish(burst.slot)

    def _finish(self, slot):
        transfer = self.slots[slot]
        if transfer.done or transfer.in_flight or transfer.pieces:
            return
        if slot in self.movers:
            return
        transfer.done = True
        self.completions.append((slot, transfer.descriptor.tag, transfer.error))

    def take_completion(self):
        if not self.completions:
            return None
        slot, tag, error = self.completions.popleft()
        self.slots[slot] = None
        return tag, error

    # flush
    def flush(self):
        self.tlb.flush()
        for entry in self.pending:
            if entry is not None and entry.sent:
                entry.stale = True
        for transfer in self.slots:
            if transfer is not None:
                transfer.carried = None
        in_flight = sum(t.in_flight for t in self.slots if t is not None)
        self.epoch += 1
        self.older_bursts = in_flight

    @property
    def flush_busy(self):
        return self.older_bursts > 0


# FUNCTIONAL TRANSFER

def reference_transfer(word, page_table, memory, spm, axi_resp=None):
    """Moves one descriptor's data in issue order and returns (error, bursts, overlaps).
    page_table maps a vpn to a ppn, or to None for a fault. memory maps 16-byte
    aligned physical addresses to 128-bit beats. axi_resp maps a burst's physical
    address to the response of its R beats or its B channel. overlaps counts targets written more than once,
    whose final value the specification leaves free."""
    descriptor = Descriptor.decode(word)
    if descriptor.malformed():
        return True, [], 0
    error = False
    bursts = []
    written = set()
    overlaps = 0
    for piece in pieces(descriptor):
        ppn = page_table.get(piece.vpn)
        if ppn is None:
            error = True
            break
        paddr = ppn << 12 | piece.vaddr & (PAGE_BYTES - 1)
        bursts.append((paddr, piece.beats))
        for i in range(piece.beats):
            beat = descriptor.spm_beat(piece.row, piece.first + i)
            address = paddr + BEAT_BYTES * i
            target = address if descriptor.to_memory else beat
            overlaps += target in written
            written.add(target)
            if descriptor.to_memory:
                memory[address] = spm.read_beat(beat)
            else:
                spm.write_beat(beat, memory.get(address, 0))
        if axi_resp and axi_resp.get(paddr, OKAY) in (SLVERR, DECERR):
            error = True
    return error, bursts, overlaps
