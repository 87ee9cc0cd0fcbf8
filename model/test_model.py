import sys
import traceback
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from glen_spm_model import (  # noqa: E402
    DECERR, DMA_READ, DMA_WRITE, RETURN_LATENCY, BankArbiter, Descriptor, Hub, Piece, Tlb,
    Translator, beat_location, pieces, reference_transfer)


def descriptor(to_memory=False, tag=1, vaddr=0, row_beats=1, rows=1, stride=0,
               bank_stride=0, bank_offset=0, reserved=0):
    return Descriptor(to_memory, tag, vaddr, row_beats, rows, stride, bank_stride,
                      bank_offset, reserved)


def ready_hub(*owners):
    hub = Hub()
    for bank, mask in owners:
        hub.step(owner_write=(bank, mask))
    hub.step()
    return hub


# ARBITRATION

def test_three_ports_one_bank():
    hub = ready_hub((3, 1 << 2 | 1 << 5 | 1 << 9))
    hub.spm.write_word(3, 7, 0x77)
    reads = {2: (0, 3, 7, 0), 5: (0, 3, 7, 0), 9: (0, 3, 7, 0)}
    seen = []
    for step in range(RETURN_LATENCY + 4):
        cycle = hub.step(reads if step == 0 else None)
        seen.append([p for p in range(16) if cycle.rsp_valid[p]])
    # pointer 0 grants port 2, then 5 (pointer 3), then 9 (pointer 6)
    expected = [[]] * RETURN_LATENCY + [[2], [5], [9], []]
    assert seen == expected, seen
    assert hub.arbiters[3].pointer == 10


def test_dma_alternation():
    arbiter = BankArbiter()
    arbiter.pointer = 10
    order = [arbiter.arbitrate(1 << 2 | 1 << 9, True, True) for _ in range(4)]
    assert order == [DMA_WRITE, 2, 9, DMA_READ], order
    assert arbiter.flag is False


def test_single_dma_lane_keeps_flag():
    arbiter = BankArbiter()
    assert arbiter.arbitrate(0, False, True) == DMA_READ
    assert arbiter.flag is False and arbiter.pointer == 0


# PORTS

def test_read_latency():
    hub = ready_hub((0, 1))
    hub.step({0: (1, 0, 5, 0xAB)})
    first = None
    for step in range(1, RETURN_LATENCY + 4):
        cycle = hub.step({0: (0, 0, 5, 0)} if step == 1 else None)
        if cycle.rsp_valid[0] and first is None:
            first = step
            assert cycle.rsp_rdata[0] == 0xAB
    # accepted at step 1, so the output register holds it RETURN_LATENCY steps later
    assert first == 1 + RETURN_LATENCY, first


def test_registered_ready_under_conflict():
    hub = ready_hub((4, 0b11))
    readies = []
    for step in range(4):
        cycle = hub.step({0: (1, 4, 0, 0x10 + step), 1: (1, 4, 0, 0x20 + step)})
        readies.append((cycle.ready[0], cycle.ready[1]))
    assert readies == [(True, True), (True, False), (False, True), (True, False)], readies


def test_denied_read_and_write():
    hub = ready_hub((0, 0b01))
    hub.spm.write_word(0, 9, 0x55)
    hub.step({1: (1, 0, 9, 0x66)})
    hub.step({1: (0, 0, 9, 0)})
    data = None
    for _ in range(5):
        cycle = hub.step()
        if cycle.rsp_valid[1]:
            data = cycle.rsp_rdata[1]
    assert data == 0
    assert hub.spm.read_word(0, 9) == 0x55
    assert cycle.denied == 0b10
    assert hub.step(denied_clear=0b10).denied == 0


def test_denial_wins_over_clear():
    hub = ready_hub((0, 0b01))
    hub.step({1: (0, 0, 0, 0)})
    assert hub.step(denied_clear=0b10).denied == 0b10


def test_mask_sampled_at_acceptance():
    hub = ready_hub((2, 0b11))
    hub.spm.write_word(2, 1, 0x99)
    hub.step({0: (0, 2, 1, 0), 1: (0, 2, 1, 0)})
    # port 1 still waits when the bank is taken away from both ports
    hub.step(owner_write=(2, 0))
    hub.step({0: (0, 2, 1, 0)})
    results = {}
    for step in range(6):
        cycle = hub.step()
        for port in (0, 1):
            if cycle.rsp_valid[port]:
                results.setdefault(port, []).append(cycle.rsp_rdata[port])
    assert results == {0: [0x99, 0], 1: [0x99]}, results
    assert cycle.denied == 0b01


def test_reads_return_in_order():
    hub = ready_hub((0, 0b11), (2, 0b01))
    hub.spm.write_word(0, 0, 0xA)
    hub.spm.write_word(2, 0, 0xB)
    hub.step({1: (0, 0, 0, 0), 0: (0, 0, 0, 0)})
    hub.step({0: (0, 2, 0, 0)})
    data = []
    for _ in range(8):
        cycle = hub.step()
        if cycle.rsp_valid[0]:
            data.append(cycle.rsp_rdata[0])
    assert data == [0xA, 0xB], data


def test_no_acceptance_during_reset():
    hub = Hub(ready_delay=3)
    assert hub.step({0: (1, 0, 0, 1)}).ready[0] is False
    assert hub.input_reg[0] is None


# DMA ISSUE LANES

def test_dma_halves_retire_separately():
    hub = ready_hub((5, 0b1))
    even, odd, word = beat_location(1027)
    assert (even, odd, word) == (4, 5, 3)
    hub.step({0: (0, 5, 0, 0)}, dma_write=(1027, 0x2222 << 64 | 0x1111, 6))
    # port 0 wins bank 5 first, so the odd half retires one cycle late
    first = hub.step()
    second = hub.step()
    assert first.dmaw_retire == [] and second.dmaw_retire == [6]
    assert hub.spm.read_word(4, 3) == 0x1111 and hub.spm.read_word(5, 3) == 0x2222


def test_dma_half_one_beat_ahead():
    hub = ready_hub((1, 0b1))
    hub.step({0: (1, 1, 0, 1)}, dma_write=(0, 1, 0))
    cycle = hub.step({0: (1, 1, 0, 2)}, dma_write=(1, 2, 1))
    beats = [list(b.done) for b in hub.write_beats]
    assert beats == [[True, False], [False, False]], beats
    assert cycle.dmaw_ready is False


def test_dma_read_return():
    hub = ready_hub()
    hub.spm.write_beat(600, 0xBEEF << 64 | 0xCAFE)
    hub.step(dma_read=600)
    seen = []
    for step in range(RETURN_LATENCY + 1):
        cycle = hub.step()
        if any(cycle.dmar_rvalid):
            seen.append((step, cycle.dmar_rdata))
    assert seen == [(RETURN_LATENCY - 1, [0xCAFE, 0xBEEF])], seen


# DESCRIPTORS

def test_descriptor_round_trip():
    d = descriptor(True, 0xA5, 0x12_3456_7890, 4095, 17, 0xFFFFF0, 8191, 4097)
    assert Descriptor.decode(d.encode()) == d
    word = d.encode()
    assert word >> 127 == 1 and word >> 116 & 0xFF == 0xA5


def test_malformed_descriptors():
    assert descriptor(row_beats=0).malformed()
    assert descriptor(rows=0).malformed()
    assert descriptor(reserved=0b01000).malformed()
    assert descriptor(vaddr=0x8).malformed()
    assert not descriptor(vaddr=0x10).malformed()


def test_row_crossing_a_page():
    d = descriptor(vaddr=0x3FE0, row_beats=6, rows=2, stride=0x1000)
    got = list(pieces(d))
    assert got == [Piece(0, 0, 2, 0x3FE0), Piece(0, 2, 4, 0x4000),
                   Piece(1, 0, 2, 0x4FE0), Piece(1, 2, 4, 0x5000)], got


def test_long_row_bursts():
    d = descriptor(vaddr=0x10_0800, row_beats=300)
    assert [(p.vaddr, p.beats) for p in pieces(d)] == [(0x10_0800, 128), (0x10_1000, 172)]
    d = descriptor(vaddr=0x2000, row_beats=512)
    assert [p.beats for p in pieces(d)] == [256, 256]


def test_strided_spm_beats():
    d = descriptor(row_beats=3, rows=2, bank_stride=100, bank_offset=8190)
    beats = [d.spm_beat(r, i) for r in range(2) for i in range(3)]
    assert beats == [8190, 8191, 0, 98, 99, 100], beats
    assert beat_location(8191) == (30, 31, 511)
    assert beat_location(98) == (0, 1, 98)


def test_reference_transfer_with_fault():
    spm_hub = Hub()
    memory = {0x5_0000 + 16 * i: i + 1 for i in range(4)}
    d = descriptor(vaddr=0xFE0, row_beats=4, bank_offset=10)
    error, bursts, overlaps = reference_transfer(d.encode(), {0: 0x50}, memory, spm_hub.spm)
    # page 0 maps, page 1 faults: only the two beats below 0x1000 move
    assert error and bursts == [(0x50FE0, 2)] and overlaps == 0
    memory = {0x50FE0: 0x1234, 0x50FF0: 0x5678}
    reference_transfer(d.encode(), {0: 0x50, 1: 0x60}, memory, spm_hub.spm)
    assert spm_hub.spm.read_beat(10) == 0x1234 and spm_hub.spm.read_beat(11) == 0x5678


def test_reference_transfer_axi_error_and_overlap():
    hub = Hub()
    d = descriptor(True, vaddr=0x1000, row_beats=2, rows=2, stride=0x10)
    memory = {}
    error, bursts, overlaps = reference_transfer(
        d.encode(), {1: 0x7}, memory, hub.spm, axi_resp={0x7010: DECERR})
    assert error and bursts == [(0x7000, 2), (0x7010, 2)] and overlaps == 1


# TLB

def test_plru_victims():
    tlb = Tlb()
    ways = [tlb.install(vpn, 0x100 + vpn) for vpn in (0, 4, 8, 12)]
    assert ways == [0, 2, 1, 3], ways
    assert tlb.lookup(0) == 0x100
    assert tlb.install(16, 0x116) == 2
    assert tlb.lookup(4) is None and tlb.lookup(16) == 0x116
    assert tlb.install(0, 0x999) is None and tlb.lookup(0) == 0x100


def test_victim_ignores_empty_ways():
    tlb = Tlb()
    assert [tlb.install(vpn, vpn) for vpn in (1, 5, 9)] == [0, 2, 1]
    tlb.lookup(5)
    # the tree now names way 0 although way 3 is still empty
    assert tlb.install(13, 13) == 0
    assert tlb.lookup(1) is None and not tlb.valid[1][3]


def test_flush_restores_reset_state():
    tlb = Tlb()
    tlb.install(3, 3)
    tlb.flush()
    assert tlb.lookup(3) is None and tlb.tree[3] == [0, 0, 0]


# TRANSLATION UNIT

def drive(unit, page_table, limit=200, flush_at=None):
    requests = []
    completions = []
    for step in range(limit):
        if flush_at == step:
            unit.flush()
        for burst in unit.issue():
            unit.burst_end(burst)
        request = unit.mmu_request()
        if request is not None:
            requests.append(request)
            index, vpn = request
            ppn = page_table.get(vpn)
            unit.mmu_response(index, ppn or 0, ppn is None)
        done = unit.take_completion()
        if done is not None:
            completions.append(done)
    return requests, completions


def test_more_misses_than_pending_entries():
    unit = Translator()
    words = [descriptor(tag=t, vaddr=0x1000 * (t + 1)).encode() for t in range(6)]
    accepted = [unit.offer(w) for w in words]
    assert accepted == [True] * 4 + [False] * 2
    for _ in range(3):
        unit.issue()
    for w in words[4:]:
        assert unit.offer(w)
    unit.issue()
    assert sum(e is not None for e in unit.pending) == 4
    assert len(unit.unparked) == 2
    requests, completions = drive(unit, {vpn: vpn + 0x40 for vpn in range(1, 7)})
    assert sorted(vpn for _, vpn in requests) == [1, 2, 3, 4, 5, 6]
    assert sorted(completions) == [(t, False) for t in range(6)]


def test_one_request_per_page():
    unit = Translator()
    unit.offer(descriptor(tag=1, vaddr=0x9000).encode())
    unit.offer(descriptor(tag=2, vaddr=0x9100).encode())
    requests, completions = drive(unit, {9: 0x33})
    assert requests == [(0, 9)] and sorted(completions) == [(1, False), (2, False)]


def test_fault_waits_for_pieces_in_flight():
    unit = Translator()
    unit.tlb.install(0, 0x50)
    unit.offer(descriptor(tag=7, vaddr=0xFE0, row_beats=4).encode())
    bursts = unit.issue()
    assert [(b.paddr, b.beats) for b in bursts] == [(0x50FE0, 2)]
    unit.issue()
    index, vpn = unit.mmu_request()
    assert vpn == 1
    unit.mmu_response(index, 0, fault=True)
    assert unit.take_completion() is None
    unit.burst_end(bursts[0])
    assert unit.take_completion() == (7, True)


def test_flush_with_response_in_flight():
    unit = Translator()
    unit.offer(descriptor(tag=3, vaddr=0x4000).encode())
    unit.issue()
    assert unit.mmu_request() == (0, 4)
    unit.flush()
    unit.mmu_response(0, 0x77)
    assert unit.tlb.lookup(4) is None
    assert unit.mmu_request() == (0, 4)
    unit.mmu_response(0, 0x78)
    bursts = unit.issue()
    assert bursts[0].paddr == 0x78000


def test_resume_survives_eviction():
    unit = Translator()
    unit.offer(descriptor(tag=4, vaddr=0x1000).encode())
    unit.issue()
    index, vpn = unit.mmu_request()
    unit.mmu_response(index, 0x11)
    # four pages of set 1 push page 1 out before the descriptor gets a mover
    for page in (5, 9, 13, 17):
        unit.tlb.install(page, page)
    assert unit.tlb.lookup(1) is None
    bursts = unit.issue()
    assert [b.paddr for b in bursts] == [0x11000] and unit.mmu_request() is None


def test_flush_before_resume():
    unit = Translator()
    unit.offer(descriptor(tag=5, vaddr=0x3000).encode())
    unit.issue()
    index, _ = unit.mmu_request()
    unit.mmu_response(index, 0x31)
    unit.flush()
    assert unit.issue() == []
    index, vpn = unit.mmu_request()
    assert vpn == 3
    unit.mmu_response(index, 0x32)
    assert [b.paddr for b in unit.issue()] == [0x32000]


def test_flush_busy_follows_older_bursts():
    unit = Translator()
    unit.tlb.install(2, 0x20)
    unit.offer(descriptor(tag=1, vaddr=0x2000).encode())
    older = unit.issue()
    unit.flush()
    assert unit.flush_busy
    unit.tlb.install(2, 0x21)
    unit.offer(descriptor(tag=2, vaddr=0x2000).encode())
    newer = unit.issue()
    unit.burst_end(newer[0])
    assert unit.flush_busy
    unit.burst_end(older[0])
    assert not unit.flush_busy


def test_malformed_completes_at_once():
    unit = Translator()
    unit.offer(descriptor(tag=9, rows=0).encode())
    assert unit.issue() == []
    assert unit.take_completion() == (9, True)


def main():
    tests = [(name, f) for name, f in globals().items() if name.startswith("test_")]
    passed = failed = 0
    for name, test in tests:
        try:
            test()
            passed += 1
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc()
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
