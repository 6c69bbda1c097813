#!/usr/bin/env python3
# Reference model self-test

import math
import os
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import vertexer_model as vm

TESTS = []


def test(function):
    TESTS.append(function)
    return function


def track(z0=0, weight=8, phi0=0, tanl=0, **fields):
    values = dict(pt=weight * 8, z0=z0, phi0=phi0, tanl=tanl, chi2_rphi=0, chi2_rz=0, stub_count=7)
    values.update(fields)
    return vm.Track(**values)


def bin_z0(z_bin, offset=8):
    return 16 * z_bin - 2048 + offset


def event(lane0, lane1=(), config=None, num_vertices=4, event_number=0):
    words0 = [vm.pack_track(item) for item in lane0] or [0]
    words1 = [vm.pack_track(item) for item in lane1] or [0]
    return vm.process_event((words0, words1), config or vm.Config(), num_vertices, event_number)


def histogram(entries):
    h = [0] * vm.BIN_COUNT
    for z_bin, value in entries.items():
        h[z_bin] = value
    return h


def cell_map(entries):
    cells = [0] * (vm.PHI_BINS * vm.ETA_BINS)
    for (phi, eta), value in entries.items():
        cells[phi * vm.ETA_BINS + eta] = value
    return cells


# Check the reset values

@test
def reset_tables():
    config = vm.Config()
    assert config.eta_edges == [math.floor(4096 * math.sinh(-2.1 + 0.3 * k) + 0.5) for k in range(15)]
    assert config.cos_table == [min(4095, math.floor(4096 * math.cos((a + 0.5) * math.pi / 128) + 0.5)) for a in range(64)]
    assert config.windows == [4 + 3 * k for k in range(16)]
    assert (config.chi2_rphi_max, config.chi2_rz_max, config.stub_min, config.pt_min) == (60, 30, 4, 64)


# Check the track word

@test
def track_word_fields():
    assert vm.pack_track(vm.Track(valid=1, pt=1, stub_count=0)) == 0b11
    assert vm.pack_track(vm.Track(valid=0, phi0=0xFFF, stub_count=0)) == 0xFFF << 17
    assert vm.pack_track(vm.Track(valid=0, tanl=-32768, stub_count=0)) == 0x8000 << 29
    assert vm.pack_track(vm.Track(valid=0, z0=-1, stub_count=0)) == 0xFFF << 45
    assert vm.pack_track(vm.Track(valid=0, chi2_rphi=0xA5, chi2_rz=0x3C, stub_count=5)) == (0xA5 << 57) | (0x3C << 65) | (5 << 73)
    word = (1 << 95) | (3 << 73) | (0x80 << 45) | (0x7FFF << 29) | (0x800 << 17) | (100 << 1) | 1
    assert vm.unpack_track(word) == vm.Track(valid=1, pt=100, phi0=0x800, tanl=32767, z0=128, stub_count=3, spare=1 << 19)


# Check cuts and weight

@test
def cut_edges():
    config = vm.Config()
    assert vm.passes(track(chi2_rphi=60, chi2_rz=30, stub_count=4, pt=64), config)
    assert not vm.passes(track(chi2_rphi=61), config)
    assert not vm.passes(track(chi2_rz=31), config)
    assert not vm.passes(track(stub_count=3), config)
    assert not vm.passes(track(pt=63), config)
    assert not vm.passes(track(valid=0), config)


@test
def weight_saturation():
    assert vm.weight_of(64) == 8
    assert vm.weight_of(7) == 0
    assert vm.weight_of(4071) == 508
    assert vm.weight_of(4072) == 508


# Check derived fields

@test
def z_bin_edges():
    assert vm.z_bin_of(-2048) == 0
    assert vm.z_bin_of(-2033) == 0
    assert vm.z_bin_of(-2032) == 1
    assert vm.z_bin_of(2047) == 255


@test
def window_index_edges():
    assert vm.window_index_of(2047) == 0
    assert vm.window_index_of(2048) == 1
    assert vm.window_index_of(-2048) == 1
    assert vm.window_index_of(30719) == 14
    assert vm.window_index_of(-32768) == 15


@test
def eta_bin_edges():
    edges = vm.Config().eta_edges
    assert vm.eta_bin_of(0, edges) == 8
    assert vm.eta_bin_of(-16475, edges) == 0
    assert vm.eta_bin_of(-16474, edges) == 1
    assert vm.eta_bin_of(1246, edges) == 8
    assert vm.eta_bin_of(16474, edges) == 15


@test
def phi_bin_edges():
    assert vm.phi_bin_of(127) == 0
    assert vm.phi_bin_of(128) == 1
    assert vm.phi_bin_of(4095) == 31


# Check the histogram

@test
def histogram_saturation():
    heavy = [track(z0=bin_z0(60), weight=508)] * 129
    bins, saturated = vm.fill_histogram([vm.prepare(item, vm.Config()) for item in heavy])
    assert bins[60] == 65532 and not saturated
    exact = heavy[:128] + [track(z0=bin_z0(60), weight=503), track(z0=bin_z0(60), weight=8)]
    record = event(exact)
    assert not record.hist_saturated
    record = event(exact + [track(z0=bin_z0(60), weight=8)])
    assert record.hist_saturated
    record = event([], exact + [track(z0=bin_z0(60), weight=8)])
    assert record.hist_saturated
    record = event(heavy, heavy)
    assert not record.hist_saturated and record.vertices[0].scalar_pt == 2 * 65532


@test
def histogram_clamp():
    record = event([track(z0=bin_z0(200), weight=508)] * 256, [track(z0=bin_z0(100), weight=508)] * 140)
    assert [slot.z_bin for slot in record.vertices] == [100, 200]


@test
def histogram_lanes_add():
    record = event([track(z0=bin_z0(80), weight=16)], [track(z0=bin_z0(80), weight=16), track(z0=bin_z0(90), weight=24)])
    assert [slot.z_bin for slot in record.vertices] == [80, 90]


# Check the peak rules

@test
def peak_one_bin():
    assert vm.choose_vertices(histogram({100: 20}), 4) == [100]
    record = event([track(z0=bin_z0(100), weight=20)])
    assert record.vertex_count == 1 and record.vertices[0].z_bin == 100


@test
def peak_two_bins():
    assert vm.choose_vertices(histogram({50: 10, 51: 10}), 4) == [50]
    assert vm.choose_vertices(histogram({50: 10, 51: 11}), 4) == [51]


@test
def peak_flat_top():
    assert vm.choose_vertices(histogram({120: 5, 121: 5, 122: 5, 123: 5}), 4) == [121]
    assert vm.choose_vertices(histogram({120: 5, 121: 5, 122: 5, 123: 5, 124: 5}), 4) == [121]


@test
def peak_gaps():
    assert vm.choose_vertices(histogram({10: 10, 12: 9}), 4) == [11]
    assert vm.choose_vertices(histogram({10: 5, 13: 5}), 4) == [10, 13]


@test
def peak_two_away():
    assert vm.choose_vertices(histogram({5: 10, 8: 6}), 4) == [5]
    assert vm.choose_vertices(histogram({5: 6, 8: 10}), 4) == [8]
    assert vm.choose_vertices(histogram({7: 2, 8: 1, 9: 1, 10: 1, 11: 2}), 4) == [8]


@test
def peak_range_ends():
    assert vm.choose_vertices(histogram({0: 7, 255: 9}), 4) == [255, 0]
    assert vm.choose_vertices(histogram({0: 9, 255: 9}), 4) == [0, 255]
    assert vm.choose_vertices(histogram({0: 9, 1: 9}), 4) == [0]


@test
def peak_ranking():
    h = histogram({10: 10, 40: 30, 70: 20, 100: 30, 130: 5, 160: 40})
    assert vm.choose_vertices(h, 4) == [160, 40, 100, 70]
    assert vm.choose_vertices(h, 2) == [160, 40]


@test
def peak_key_order():
    assert vm.choose_vertices(histogram({20: 6, 21: 6, 60: 12}), 4) == [60, 20]
    assert vm.choose_vertices(histogram({20: 7, 21: 6, 60: 12}), 4) == [20, 60]


# Check the association

@test
def association_window():
    centre = bin_z0(90)
    core = [track(z0=centre, weight=400)]
    edges = [track(z0=centre - 4), track(z0=centre + 4), track(z0=centre - 5), track(z0=centre + 5)]
    record = event(core + edges)
    assert record.vertices[0].track_count == 3
    wide = [track(z0=centre + 49, tanl=-32768), track(z0=centre + 50, tanl=-32768)]
    record = event(core + wide)
    assert record.vertices[0].track_count == 2


@test
def association_sums():
    centre = bin_z0(150)
    record = event([track(z0=centre, weight=100), track(z0=centre + 3, weight=50, phi0=1024)],
                   [track(z0=centre - 2, weight=60)])
    slot = record.vertices[0]
    assert (slot.z_bin, slot.track_count, slot.scalar_pt) == (150, 3, 210)
    assert (slot.missing_px, slot.missing_py) == (-638, -208)


@test
def association_shared():
    lane = [track(z0=-440, weight=300), track(z0=-376, weight=200), track(z0=-408, weight=8, tanl=20480),
            track(z0=-449, weight=10), track(z0=-368, weight=10)]
    record = event(lane)
    assert [slot.z_bin for slot in record.vertices] == [100, 104]
    assert [slot.track_count for slot in record.vertices] == [2, 2]


# Check track components

@test
def component_quadrants():
    config = vm.Config()
    assert vm.components(508, 5 << 4, config.cos_table) == (2014, 273)
    assert vm.components(508, 1024 + (5 << 4), config.cos_table) == (-273, 2014)
    assert vm.components(508, 2048 + (5 << 4), config.cos_table) == (-2014, -273)
    assert vm.components(508, 3072 + (5 << 4), config.cos_table) == (273, -2014)
    assert vm.components(508, 15, config.cos_table) == (2032, 25)


@test
def component_rounding():
    table = [0] * 64
    table[0] = 256
    table[63] = 255
    assert vm.components(2, 0, table) == (1, 0)
    table[0] = 4095
    table[63] = 4095
    assert vm.components(508, 0, table) == (2032, 2032)


# Check sums and clamps

@test
def missing_clamps():
    assert vm.clamp_missing(65536) == (-65536, False)
    assert vm.clamp_missing(65537) == (-65536, True)
    assert vm.clamp_missing(-65535) == (65535, False)
    assert vm.clamp_missing(-65536) == (65535, True)


@test
def missing_clamp_flag():
    centre = bin_z0(128)
    record = event([track(z0=centre, weight=508, phi0=2048)] * 33)
    assert record.vertices[0].missing_px == 65535 and record.sum_saturated
    record = event([track(z0=centre, weight=508, phi0=1024)] * 32, [track(z0=centre, weight=508, phi0=1024)])
    assert record.vertices[0].missing_py == -65536 and record.sum_saturated
    record = event([track(z0=centre, weight=508, phi0=2048)] * 32)
    assert record.vertices[0].missing_px == 65024 and not record.sum_saturated


@test
def balanced_event():
    centre = bin_z0(128)
    lane = [track(z0=centre, weight=508, phi0=0)] * 40 + [track(z0=centre, weight=508, phi0=2048)] * 40
    record = event(lane)
    slot = record.vertices[0]
    assert (slot.missing_px, slot.missing_py, slot.track_count, slot.scalar_pt, record.sum_saturated) == (0, 0, 80, 40640, False)


# Check jet map and seeds

@test
def jet_map_primary_only():
    record = event([track(z0=bin_z0(40), weight=100, phi0=5 << 7, tanl=-20000),
                    track(z0=bin_z0(200), weight=50, phi0=9 << 7, tanl=0)],
                   [track(z0=bin_z0(40), weight=8, phi0=(20 << 7) + 127, tanl=20000)])
    assert [(seed.phi, seed.eta, seed.pt) for seed in record.seeds] == [(5, 0, 100), (20, 15, 8)]


@test
def jet_saturation():
    centre = bin_z0(128)
    exact = [track(z0=centre, weight=508, phi0=3 << 7)] * 128 + [track(z0=centre, weight=weight, phi0=3 << 7) for weight in (503, 8)]
    record = event(exact)
    assert not record.jet_saturated and record.seeds[0].pt == 65535
    record = event(exact + [track(z0=centre, weight=8, phi0=3 << 7)])
    assert record.jet_saturated and record.seeds[0].pt == 65535
    record = event([track(z0=centre, weight=508, phi0=3 << 7)] * 79, [track(z0=centre, weight=508, phi0=3 << 7)] * 79)
    assert record.jet_saturated and not record.hist_saturated


@test
def seed_ties():
    assert vm.find_seeds(cell_map({(5, 3): 10})) == [(5, 3, 10)]
    assert vm.find_seeds(cell_map({(5, 3): 10, (5, 4): 10})) == [(5, 3, 10)]
    assert vm.find_seeds(cell_map({(5, 3): 10, (6, 3): 10})) == [(5, 3, 10)]
    assert vm.find_seeds(cell_map({(5, 3): 10, (6, 2): 10})) == [(5, 3, 10)]
    assert vm.find_seeds(cell_map({(20, 10): 7, (3, 2): 7})) == [(3, 2, 7), (20, 10, 7)]


@test
def seed_phi_wrap():
    assert vm.find_seeds(cell_map({(0, 3): 10, (31, 3): 10})) == [(0, 3, 10)]
    assert vm.find_seeds(cell_map({(0, 3): 10, (31, 3): 11})) == [(31, 3, 11)]
    assert vm.find_seeds(cell_map({(0, 3): 10, (31, 4): 10, (31, 9): 10, (0, 10): 10})) == [(0, 3, 10), (0, 10, 10)]


@test
def seed_eta_ends():
    assert vm.find_seeds(cell_map({(7, 0): 5, (7, 15): 9})) == [(7, 15, 9), (7, 0, 5)]
    assert vm.find_seeds(cell_map({(7, 15): 5, (8, 0): 9})) == [(8, 0, 9), (7, 15, 5)]


@test
def seed_ranking():
    cells = cell_map({(3 * k, 2 + (k % 3) * 5): k + 1 for k in range(10)})
    assert [value for _, _, value in vm.find_seeds(cells)] == [10, 9, 8, 7, 6, 5, 4, 3]
    assert vm.find_seeds(cell_map({})) == []


# Check the record

@test
def record_packing():
    record = vm.Record(
        event_number=0x1234,
        vertex_count=2,
        hist_saturated=True,
        sum_saturated=False,
        jet_saturated=True,
        vertices=[vm.VertexSlot(0xAB, 0x3FF, 0x3FFFF, -1, -65536), vm.VertexSlot(7, 1, 2, 65535, 3)],
        seeds=[vm.Seed(31, 15, 0xFFFF), vm.Seed(1, 2, 3)],
    )
    bits = vm.pack_record(record)
    assert bits & 0xFFFFFFFF == 0x1234 | 2 << 16 | 1 << 19 | 1 << 21
    assert bits >> 32 & ((1 << 70) - 1) == 0xAB | 0x3FF << 8 | 0x3FFFF << 18 | 0x1FFFF << 36 | 0x10000 << 53
    assert bits >> 102 & ((1 << 70) - 1) == 7 | 1 << 8 | 2 << 18 | 0xFFFF << 36 | 3 << 53
    assert bits >> 312 & ((1 << 50) - 1) == (0x1F | 0xF << 5 | 0xFFFF << 9) | (1 | 2 << 5 | 3 << 9) << 25
    assert vm.unpack_record(bits) == record
    assert vm.record_beats(bits)[0] == bits & ((1 << 128) - 1)


@test
def record_empty_event():
    record = event([vm.Track(valid=0, pt=4000, z0=bin_z0(10), stub_count=7)])
    assert vm.pack_record(record) == 0
    assert vm.pack_record(vm.Record(event_number=0x10005)) == 5


# Check the event sequence

@test
def event_split():
    word = vm.pack_track(track(z0=bin_z0(30)))
    full = [(0, word)] * 256
    assert [len(part) for part in vm.split_events(full + [(1, word)])] == [256, 1]
    records = vm.run_events(full + [(1, word)], [(1, 0), (1, word)], first_event=0xFFFF)
    assert [(record.event_number, record.vertices[0].track_count) for record in records] == [(0xFFFF, 256), (0, 2)]


@test
def event_split_errors():
    try:
        vm.split_events([(0, 0)])
        raised = False
    except ValueError:
        raised = True
    assert raised
    try:
        vm.run([(1, 0), (1, 0)], [(1, 0)])
        raised = False
    except ValueError:
        raised = True
    assert raised


# Check the registers

@test
def register_writes():
    config = vm.Config()
    assert config.write(vm.ADDRESS_CUT_STUBS, 0xFFFFFFFD) and config.stub_min == 5
    assert config.write(vm.ADDRESS_CUT_PT + 3, 0x1234) and config.pt_min == 0x1234
    assert config.write(vm.ADDRESS_CUT_PT, 0xABCD, strobe=0x1) and config.pt_min == 0x12CD
    assert not config.write(0x000, 0) and not config.write(0x01C, 0)
    config.write(vm.ADDRESS_ETA_EDGE + 4 * 14, 0x8000)
    assert config.eta_edges[14] == -32768
    config.write(vm.ADDRESS_COS + 4 * 63, 0xFFFFF)
    assert config.cos_table[63] == 0xFFF and config.windows[15] == 49


@test
def config_changes_record():
    config = vm.Config([(vm.ADDRESS_CUT_PT, 200), (vm.ADDRESS_WINDOW, 0), (vm.ADDRESS_COS, 1024)])
    centre = bin_z0(77)
    record = event([track(z0=centre, pt=200), track(z0=centre, pt=199), track(z0=centre + 1, pt=400)], config=config)
    slot = record.vertices[0]
    assert (slot.track_count, slot.scalar_pt, slot.missing_px) == (1, 25, -25)


@test
def weight_zero_track():
    config = vm.Config([(vm.ADDRESS_CUT_PT, 0)])
    record = event([track(z0=bin_z0(20), pt=7)], config=config)
    assert record.vertex_count == 0
    record = event([track(z0=bin_z0(20), pt=7), track(z0=bin_z0(20), pt=8)], config=config)
    assert record.vertices[0].track_count == 2 and record.seeds[0].pt == 1


def main():
    passed = 0
    failed = 0
    for function in TESTS:
        try:
            function()
        except AssertionError as error:
            line = traceback.extract_tb(error.__traceback__)[-1].lineno
            print(f"FAIL {function.__name__} (line {line})")
            failed += 1
        except Exception as error:
            print(f"ERROR {function.__name__}: {type(error).__name__}: {error}")
            failed += 1
        else:
            print(f"ok   {function.__name__}")
            passed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
