import random

import pytest

import rwp_cases
import rwp_model as m


# packets

def test_frame_packet_fields():
    word = m.pkt_frame(0x45, [1, -1, 31, -32, 0, 5, -7])
    packet = m.decode_packet(word)
    assert m.packet_type(word) == m.PKT_FRAME
    assert packet["enables"] == 0x45
    assert packet["distances"] == [1, -1, 31, -32, 0, 5, -7]
    assert (word >> 8) & 0x3F == 1
    assert (word >> 14) & 0x3F == 0x3F


def test_vector_packets_round_trip():
    word = m.pkt_coloc_mv(6, -3, -32768, 32767)
    assert m.decode_packet(word) == {"type": m.PKT_COLOC_MV, "ref": 6, "d_col": -3,
                                     "mv_x": -32768, "mv_y": 32767}
    word = m.pkt_final_mv(2, -5, 9)
    assert word == (3 << 60) | 2 | (0xFFFB << 16) | (9 << 32)


def test_config_packets():
    assert m.pkt_cfg_write(0x18, 0xB) == (7 << 60) | (0x18 << 40) | 0xB
    assert m.pkt_cfg_read(0x25) == (8 << 60) | (0x25 << 40)
    assert m.decode_packet(m.pkt_superblock(119, 67)) == {"type": 2, "sb_x": 119, "sb_y": 67}
    assert m.decode_packet(0xF << 60)["bad"]


def test_status_packets():
    word = m.stat_read_data(0x0A, 0x21, 0xDEADBEEF)
    assert word == (1 << 60) | (0x0A << 48) | (0x21 << 40) | 0xDEADBEEF
    assert m.decode_status(m.stat_inv_done(0x01, 0x44)) == {
        "type": 2, "sticky": 1, "address": 0, "data": 0x44, "mask": 0x44}


# tiles

def test_tag_and_slice():
    assert m.tile_slice(7) == 3
    assert m.tile_tag(5, 1, 7, 269) == (5 << 17) | (1 << 16) | (1 << 9) | 269
    assert m.split_key(m.tile_key(6, 1, 479, 269)) == (6, 1, 479, 269)
    assert m.entry_location(37) == (2, 5)
    assert m.bank_word(5, 3) == 83


def test_tile_address_fits_one_burst():
    base = m.base_register(m.region_index(1, 6, 1))
    address = m.tile_address(base, 1, 239, 134)
    assert address % 256 == 0
    assert (address >> 26) == m.region_index(1, 6, 1)
    assert (address % 4096) + 256 <= 4096


# footprints

def test_reciprocal_table():
    assert m.recip(1) == 16384
    assert m.recip(3) == 5461
    assert m.recip(7) == 2341
    assert m.recip(31) == 529
    assert m.recip(32) == 512


def test_projection_rounds_toward_minus_infinity():
    assert m.project(10, 1, 1) == 10
    assert m.project(-100, 3, 2) == -150
    assert m.project(50, -5, -3) == 84
    assert m.project(-1, 1, 3) == -1
    assert m.project(30000, -5, 1) == -32768
    assert m.project(30000, 31, 1) == 32767
    assert m.project(-30000, 31, -1) == 32767
    assert m.project(1000, 31, -32) == -968
    with pytest.raises(ValueError):
        m.project(1, 1, 0)


def test_footprint_full_level_window():
    rows = m.footprint_rows(0, 1, 0, 0, 0, 8)
    full = [row for row in rows if row.level == 0]
    quarter = [row for row in rows if row.level == 1]
    assert [row.ty for row in full] == list(range(6))
    assert all(row.tx == 2 and row.span == 7 for row in full)
    assert [row.ty for row in quarter] == list(range(4))
    assert all(row.tx == 0 and row.span == 5 for row in quarter)


def test_footprint_unaligned_and_negative():
    rows = m.footprint_rows(0, 0, 0, -100, -40, 8)
    assert all(row.level == 1 for row in rows)
    assert rows[0] == m.FootprintRow(0, 1, 0, 0, 0, 8)
    tx_lo, tx_hi, _, _ = m.footprint_ranges(0, 0, -100, -40, 1)
    assert (tx_lo, tx_hi) == (0, 0)
    assert m.footprint_ranges(2, 3, 7, 9, 0) == (6, 14, 10, 18)


def test_footprint_outside_frame_gives_no_rows():
    assert m.footprint_rows(1, 119, 67, 300, 200, 8) == []
    rows = m.footprint_rows(1, 119, 67, 0, 0, 8)
    assert max(row.ty for row in rows if row.level == 0) == 269
    assert max(row.tx + row.span for row in rows if row.level == 0) == 479
    assert max(row.tx + row.span for row in rows if row.level == 1) == 239


def test_candidates_order_and_skips():
    predictor = m.Predictor()
    predictor.apply(m.pkt_frame(0x01, [2] * 7))
    predictor.apply(m.pkt_superblock(0, 0))
    predictor.apply(m.pkt_final_mv(0, 16, 0))
    predictor.apply(m.pkt_superblock(1, 0))
    predictor.apply(m.pkt_final_mv(0, 32, 0))
    predictor.apply(m.pkt_superblock(0, 1))
    predictor.apply(m.pkt_final_mv(0, 48, 0))
    predictor.apply(m.pkt_coloc_mv(0, 1, 8, 8))
    rows = predictor.apply(m.pkt_superblock(1, 1))
    names = [candidate.name for candidate in predictor.candidates(0)]
    assert names == ["above", "left", "above_left"]
    weights = [row.weight for row in rows]
    assert weights[0] == m.WEIGHT_COLLOCATED
    assert predictor.above(0, 0) == (16, 0)


def test_collocated_only_until_next_superblock():
    predictor = m.Predictor()
    predictor.apply(m.pkt_frame(0x01, [1] * 7))
    predictor.apply(m.pkt_coloc_mv(0, 1, 0, 0))
    assert predictor.apply(m.pkt_superblock(1, 0))
    assert predictor.apply(m.pkt_superblock(1, 0)) == []


def test_pass_sets_fine_register():
    predictor = m.Predictor()
    predictor.apply(m.pkt_pass(3, 0))
    assert (predictor.fine_valid, predictor.fine_ref) == (True, 3)
    predictor.apply(m.pkt_pass(3, 1))
    assert not predictor.fine_valid


# rows

def test_row_assembly_matches_pixels():
    region = m.region_index(0, 2, 0)
    hit, data = m.read_row(region, 0, 56, 37, lambda tx, ty: True)
    assert hit and data == m.expected_row(region, 56, 37)
    tiles, offset, row = m.row_tiles(56, 37)
    assert tiles == [(3, 2), (4, 2)] and offset == 8 and row == 5
    assert [m.tile_slice(tx) for tx, _ in tiles] == [3, 0]


def test_row_misses():
    region = m.region_index(0, 0, 1)
    assert m.read_row(region, 1, 3825, 0, lambda tx, ty: True) == (False, bytes(16))
    assert m.read_row(region, 1, 3824, 2159, lambda tx, ty: True)[0]
    assert m.read_row(region, 0, 40, 0, lambda tx, ty: tx == 2) == (False, bytes(16))


def test_axi_beats_carry_two_rows():
    beats = m.axi_beats(3, 5, 6)
    assert beats[2][:16] == m.tile_row(3, 5, 6, 4)
    assert beats[2][16:] == m.tile_row(3, 5, 6, 5)


# victims

def bank_of(*entries):
    result = [m.Entry() for _ in range(m.SLOTS)]
    for slot, entry in entries:
        result[slot] = entry
    return result


def full_bank(ref, score):
    return [m.Entry(m.ST_VALID, False, ref, 0, slot, 0, score) for slot in range(m.SLOTS)]


def test_free_entry_first():
    bank = bank_of((0, m.Entry(m.ST_VALID, False, 1, 0, 0, 0, 0)))
    assert m.bank_candidate(bank, 1, 16) == m.BankCandidate(True, True, 1, 0)


def test_at_quota_takes_own_lowest():
    bank = bank_of((0, m.Entry(m.ST_VALID, False, 0, 0, 0, 0, 9)),
                   (1, m.Entry(m.ST_VALID, False, 1, 0, 0, 0, 0)),
                   (2, m.Entry(m.ST_VALID, False, 0, 1, 1, 0, 3)))
    assert m.bank_candidate(bank, 0, 2) == m.BankCandidate(True, False, 2, 3)


def test_pending_never_a_victim_but_counts():
    bank = bank_of((0, m.Entry(m.ST_PENDING, False, 0, 0, 0, 0, 0)))
    assert m.bank_candidate(bank, 0, 1) == m.BankCandidate(False, False, 0, 0)
    bank[0].cancel = True
    assert m.bank_candidate(bank, 0, 1) == m.BankCandidate(True, True, 1, 0)


def test_protected_reference_skipped_on_ties():
    bank = full_bank(2, 0)
    bank[7].ref = 1
    assert m.bank_candidate(bank, 1, 16, True, 2) == m.BankCandidate(True, False, 7, 0)
    assert m.bank_candidate(bank, 1, 16) == m.BankCandidate(True, False, 0, 0)


def test_slice_victim_margin_and_ties():
    candidates = [m.BankCandidate(True, False, 3, 5), m.BankCandidate(True, False, 1, 4),
                  m.BankCandidate(True, False, 2, 4), m.BankCandidate(False, False, 0, 0)]
    assert m.slice_victim(candidates, 5) == (1, 1)
    assert m.slice_victim(candidates, 5, margin=m.MARGIN_B0) is None
    assert m.slice_victim(candidates, 5, held={1}) == (2, 2)
    candidates[3] = m.BankCandidate(True, True, 6, 0)
    assert m.slice_victim(candidates, 0) == (3, 6)


def test_scores_add_halve_and_saturate():
    entries = [m.Entry(m.ST_PENDING, False, 0, 0, 1, 3, 250), m.Entry(m.ST_VALID, False, 0, 0, 3, 3, 4)]
    row = m.FootprintRow(0, 0, 3, 5, 3, 8)
    m.score_add(entries, 1, row)
    assert [entry.score for entry in entries] == [255, 4]
    m.halve(entries)
    assert [entry.score for entry in entries] == [127, 2]
    assert m.presence_columns(2, row) == [6]
    assert m.presence_columns(1, m.FootprintRow(0, 0, 0, 2, 15, 6)) == [5, 9, 13, 17]


# generated cases

@pytest.mark.parametrize("name", sorted(rwp_cases.SCENARIOS))
def test_scenarios_build(name):
    stream, tiles = rwp_cases.build(name)
    assert stream[-1] == rwp_cases.STREAM_END
    assert all(key < (1 << 22) and ordinal < rwp_cases.TILES_MARK - 1 for ordinal, key in tiles)
    assert rwp_cases.read_tile_lines(rwp_cases.tile_lines(tiles)) == tiles


def test_tile_lines_runs():
    tiles = [(1, 5), (1, 6), (1, 7), (1, 9), (2, 10)] + [(3, k) for k in range(600)]
    lines = rwp_cases.tile_lines(tiles)
    assert lines[:4] == [rwp_cases.TILES_MARK | 1, (2 << 22) | 5, 9, rwp_cases.TILES_MARK | 2]
    assert lines[6:] == [(511 << 22) | 0, (87 << 22) | 512]
    assert rwp_cases.read_tile_lines(lines) == tiles


def test_pending_scores_windows_disjoint():
    _, tiles = rwp_cases.build("pending_scores")
    first = {key for ordinal, key in tiles if ordinal <= 7}
    later = {key for ordinal, key in tiles if ordinal > 7}
    assert first and later and not first & later


# fill wait

def hammer(bank, cycle):
    return [(bank, (16 * port + cycle) % 256) for port in range(m.PORTS)]


def crowded_bank(bound=m.FILL_WAIT_BOUND):
    """Every port reads bank 0 while an old fill row waits behind younger rows in lower-numbered places of the pool."""
    pool = m.FillPool(bound=bound)
    ahead = m.FILL_POOL - 2

    # rows that the pool forces while the victim is still young
    for k in range(ahead // 2):
        pool.step([(0, 2 * k), (0, 2 * k + 1)], hammer(0, pool.cycle))
    pool.step([(0, 100)], hammer(0, pool.cycle))
    slot = next(i for i, row in enumerate(pool.rows) if row is not None and row.word == 100)
    victim = pool.rows[slot]

    # a bank 1 row fills the pool once before the victim has waited FILL_WAIT cycles and once just
    # before its limit, and new bank 0 rows take the lower rows as they are written
    written_ahead = []
    replaced = 0
    while pool.rows[slot] is victim:
        arrivals = []
        if victim.waited in (m.FILL_WAIT - 3, m.WAIT_LIMIT - 2):
            arrivals = [(1, 0)]
        elif victim.waited > m.FILL_WAIT and replaced < ahead and pool.free() >= 2:
            arrivals = [(0, 200 + replaced)]
            replaced += 1
        rows = list(pool.rows)
        written = pool.step(arrivals, hammer(0, pool.cycle))[0].written
        if victim.forced and written is not None and written != slot:
            written_ahead.append(rows[written].word)
    return pool, slot, written_ahead


def test_fill_rows_forced_lowest_row_first():
    pool = m.FillPool()
    pool.step([(3, 0), (3, 1)], hammer(3, 0))
    waits = {}
    while len(waits) < 2:
        cycle = pool.cycle
        rows = list(pool.rows)
        for result in pool.step([], hammer(3, cycle)).values():
            if result.written is not None:
                waits[rows[result.written].word] = rows[result.written].waited
    assert waits == {0: m.WAIT_LIMIT, 1: m.WAIT_LIMIT + 1}


def test_fill_wait_worst_case_within_bound():
    pool, slot, written_ahead = crowded_bank()
    longest, row, bank, _ = pool.finish()
    assert (row, bank) == (slot, 0) and slot == m.FILL_POOL - 2
    assert longest == m.WAIT_LIMIT + m.FILL_POOL - 2
    assert longest <= m.FILL_WAIT_BOUND

    # every row written ahead of the victim entered the pool after it
    assert len(written_ahead) == m.FILL_POOL - 2
    assert all(word >= 200 for word in written_ahead)


@pytest.mark.parametrize("seed", range(4))
def test_fill_wait_random_hammer_within_bound(seed):
    rng = random.Random(seed)
    longest = 0
    for _ in range(25):
        pool = m.FillPool()
        share = rng.choice([0.5, 0.8, 0.95, 1.0])
        rate = rng.choice([0.6, 1.0, 1.5, 2.0])
        for cycle in range(400):
            count = min(pool.free(), int(rate) + (rng.random() < rate % 1))
            arrivals = [(0 if rng.random() < share else rng.randrange(1, m.BANKS), rng.randrange(256),
                         rng.randrange(m.REFS)) for _ in range(count)]
            invalidate = {rng.randrange(m.REFS)} if rng.random() < 0.005 else ()
            pool.step(arrivals, hammer(0, cycle), invalidate)
        longest = max(longest, pool.finish()[0])
    assert m.WAIT_LIMIT <= longest <= m.FILL_WAIT_BOUND


def test_fill_wait_check_fires_below_bound():
    with pytest.raises(m.FillWaitError, match=f"waited {m.WAIT_LIMIT + m.FILL_POOL - 2} cycles"):
        crowded_bank(bound=m.WAIT_LIMIT + m.FILL_POOL - 3)
