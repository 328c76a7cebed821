# Reference model unit tests

import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))
import dpd_model as dpd
import make_cases

TESTS = Path(__file__).resolve().parent
SIZES = [3, 6]


def single(taps, bias=0, scale=0):
    """One input, one output set with tap weights [w0, w1, w2]."""
    return dpd.CoefficientSet([[[w] for w in taps]], [bias], scale)


def one_sample(coefs, value, relu):
    return dpd.layer_sample(coefs, [[value], [0], [0]], relu)[0]


def chain_set(inputs, outputs, weight, scale):
    """Channel 0 sums its three taps of input 0 with weight, every other weight 0."""
    weights = [[[0] * inputs for _ in range(dpd.TAPS)] for _ in range(outputs)]
    for k in range(dpd.TAPS):
        weights[0][k][0] = weight
    return dpd.CoefficientSet(weights, [0] * outputs, scale)


# Rounding half up

@pytest.mark.parametrize("scale, value, expected", [
    (1, 3, 2), (1, 1, 1), (1, -1, 0), (1, -3, -1),
    (7, 64, 1), (7, 63, 0), (7, -64, 0), (7, -65, -1),
    (15, 16384, 1), (15, 16383, 0), (15, -16384, 0), (15, -16385, -1),
])
def test_rounding_half_up(scale, value, expected):
    assert one_sample(single([1, 0, 0], scale=scale), value, relu=False) == expected


def test_scale_zero_adds_no_rounding():
    assert one_sample(single([3, 0, 0], bias=-2), 5, relu=False) == 13
    assert one_sample(single([1, 0, 0]), -7, relu=False) == -7


@pytest.mark.parametrize("scale, bias, expected", [(7, 100, 100), (15, 3, 3), (15, -3, -3), (0, -5, -5)])
def test_bias_is_shifted_by_scale(scale, bias, expected):
    assert one_sample(single([0, 0, 0], bias=bias, scale=scale), 0, relu=False) == expected


def test_bias_and_product_round_together():
    # 3 + 0.5 + 0.5 at e = 15
    assert one_sample(single([1, 0, 0], bias=3, scale=15), 16384, relu=False) == 4


# ReLU6 and output saturation

@pytest.mark.parametrize("value, expected", [(-1, 0), (0, 0), (6143, 6143), (6144, 6144), (6145, 6144)])
def test_relu6(value, expected):
    assert one_sample(single([1, 0, 0]), value, relu=True) == expected


@pytest.mark.parametrize("value, expected", [
    (32767, 32767), (32768, 32767), (-32768, -32768), (-32769, -32768)])
def test_output_saturation(value, expected):
    assert one_sample(single([1, 0, 0]), value, relu=False) == expected


# 32-bit accumulator wrap

def test_wrap32():
    assert dpd.wrap32(2**31) == -2**31
    assert dpd.wrap32(2**31 - 1) == 2**31 - 1
    assert dpd.wrap32(-2**31 - 1) == 2**31 - 1
    assert dpd.wrap32(2**32 + 5) == 5


def test_accumulator_wraps_before_shift():
    # Drive activations beyond Q6.10 because legal inputs never reach 2^31
    assert one_sample(single([1, 0, 0]), 2**32 - 7, relu=False) == -7
    assert one_sample(single([1, 0, 0]), 2**31, relu=False) == -32768
    assert one_sample(single([1, 0, 0]), 2**31, relu=True) == 0
    assert one_sample(single([64, 0, 0], scale=15), 2**26 - 500 * 2**9, relu=False) == -500


# Feature stage

@pytest.mark.parametrize("i_value, q_value, expected", [
    (1024, 0, [1024, 0, 1024, 1024]),
    (16, 16, [16, 16, 1, 0]),
    (16, 15, [16, 15, 0, 0]),
    (181, 0, [181, 0, 32, 1]),
    (5792, 0, [5792, 0, 32761, 32767]),
    (5793, 0, [5793, 0, 32767, 32767]),
    (2500, 0, [2500, 0, 6104, 32767]),
    (-32768, -32768, [-32768, -32768, 32767, 32767]),
])
def test_features(i_value, q_value, expected):
    assert dpd.features(i_value, q_value) == expected


def test_word_halves():
    assert dpd.split_word(0x8000_7FFF) == (-32768, 32767)
    assert dpd.join_word(-1, 2) == 0xFFFF_0002


# Coefficient memory layout

def test_layer1_weight_byte():
    coefs = chain_set(4, 6, 0, 9)
    coefs.weights[2][1][3] = -5
    coefs.biases[3] = -2
    coefs.biases[4] = 0x1234
    words = dpd.pack_set(coefs, 4, 6)

    # Product j = (3*2 + 1)*4 + 3 = 31 is byte 7 of phase 3
    assert (words[3] >> 56) & 0xFF == 0xFB
    assert (words[1] >> 240) & 0xFFFF == 0xFFFE
    assert (words[2] >> 224) & 0xFFFF == 0x1234
    assert (words[3] >> 248) & 0xF == 9
    assert words[0] == 0
    assert words[3] & ~((0xFF << 56) | (0xF << 248)) == 0


def test_layer2_last_product_byte():
    coefs = chain_set(6, 6, 0, 0)
    coefs.weights[5][2][5] = 127

    # Product j = (3*5 + 2)*6 + 5 = 107 is byte 26 of phase 3
    words = dpd.pack_set(coefs, 6, 6)
    assert (words[3] >> 208) & 0xFF == 0x7F
    assert sum(words) == 0x7F << 208


def test_bank_word_address():
    bank = [0] * dpd.WORDS_PER_BANK
    coefs = chain_set(4, 6, 0, 0)
    coefs.weights[0][0][1] = -128
    dpd.load_bank(bank, 5, coefs, 4, 6)

    # Product 1 is byte 0 of phase 1, word {5, 1} = 21
    assert bank[21] == 0x80
    assert [address for address, word in enumerate(bank) if word] == [21]


def test_unpack_ignores_bytes_past_last_product():
    coefs = chain_set(6, 2, 3, 4)
    words = dpd.pack_set(coefs, 6, 2)
    words = [word | (0x5A << (8 * 20)) for word in words]
    assert dpd.unpack_set(words, 6, 2) == coefs


def test_pack_unpack_round_trip():
    weights = [[[(o * 31 + k * 7 + i * 3) % 256 - 128 for i in range(6)] for k in range(3)] for o in range(6)]
    coefs = dpd.CoefficientSet(weights, [-32768, 32767, -1, 0, 512, -512], 15)
    assert dpd.unpack_set(dpd.pack_set(coefs, 6, 6), 6, 6) == coefs


# Causal taps

def test_impulse_gives_taps_in_order():
    coefs = single([7, -3, 5])
    outputs = dpd.run_layer([[1], [0], [0], [0]], coefs, relu=False)
    assert [y[0] for y in outputs] == [7, -3, 5, 0]


def test_impulse_on_one_input_channel():
    coefs = chain_set(4, 3, 0, 0)
    coefs.weights[1] = [[0, 0, 4, 0], [0, 0, 5, 0], [0, 0, 6, 0]]
    impulse = [[0, 0, 1, 0], [0, 0, 0, 0], [0, 0, 0, 0], [0, 0, 0, 0]]
    outputs = dpd.run_layer(impulse, coefs, relu=True)
    assert [y[1] for y in outputs] == [4, 5, 6, 0]
    assert [y[0] for y in outputs] == [0, 0, 0, 0]


# Invalid slots

def test_invalid_slot_enters_as_zero():
    # Pass I through, layer 1 adds the previous sample
    network = [chain_set(4, 3, 0, 0), chain_set(3, 3, 0, 0), chain_set(3, 2, 0, 0)]
    network[0].weights[0][0][0] = 1
    network[0].weights[0][1][0] = 1
    network[1].weights[0][0][0] = 1
    network[2].weights[0][0][0] = 1

    valids = [1, 0, 1]
    words = [0x0064_0000, 0x03E8_0000, 0x000A_0000]
    assert dpd.run_stream(valids, words, network) == [(1, 0x0064_0000), (0, 0), (1, 0x000A_0000)]


# Activation boundary

def test_layer_switches_at_boundary():
    old = single([1, 10, 100])
    new = single([3, 30, 300], scale=1)
    inputs = [[1], [2], [3], [4], [5], [6]]
    outputs = dpd.run_layer(inputs, old, relu=False, new=new, boundary=3)
    assert [y[0] for y in outputs] == [1, 12, 123, 351, 518, 684]


def test_network_mixes_sets_for_four_outputs():
    old = [chain_set(4, 3, 1, 0), chain_set(3, 3, 1, 0), chain_set(3, 2, 1, 0)]
    new = [chain_set(4, 3, 4, 1), chain_set(3, 3, 4, 1), chain_set(3, 2, 4, 1)]
    samples = [(1, 0)] * 16
    outputs = dpd.run_network(samples, old, new, boundary=10)

    # Old steady state 27, new 216, outputs 10 to 13 mix
    assert [y[0] for y in outputs[8:16]] == [27, 27, 84, 126, 180, 204, 216, 216]
    assert all(y[1] == 0 for y in outputs)


# Both sizes of the network

def random_network(rng, hidden, weight_limit=128, scales=(7, 7, 6)):
    network = []
    for (inputs, outputs), scale in zip(dpd.layer_shapes(hidden), scales):
        weights = [[[rng.randint(-weight_limit, weight_limit - 1) for _ in range(inputs)] for _ in range(dpd.TAPS)]
                   for _ in range(outputs)]
        biases = [rng.randint(-2048, 2047) for _ in range(outputs)]
        network.append(dpd.CoefficientSet(weights, biases, scale))
    return network


def used_bytes(mask):
    return [byte for byte in range(32) if (mask >> (8 * byte)) & 0xFF]


@pytest.mark.parametrize("hidden", [2, 7])
def test_hidden_outside_three_to_six(hidden):
    with pytest.raises(ValueError):
        dpd.layer_shapes(hidden)


@pytest.mark.parametrize("hidden, multipliers, products", [(3, [9, 7, 5], 81), (4, [12, 12, 6], 120),
                                                           (5, [15, 19, 8], 165), (6, [18, 27, 9], 216)])
def test_multipliers_per_layer(hidden, multipliers, products):
    counts = [dpd.TAPS * inputs * outputs for inputs, outputs in dpd.layer_shapes(hidden)]
    assert [(count + 3) // 4 for count in counts] == multipliers
    assert sum(counts) == products


@pytest.mark.parametrize("hidden, empty", [
    (3, {2: [(3, 6)], 3: [(2, 4), (3, 4)]}),
    (6, {}),
])
def test_empty_multiplier_slots(hidden, empty):
    found = {}
    for layer, shape in enumerate(dpd.layer_shapes(hidden), start=1):
        masks = dpd.used_bits(*shape)
        lanes = max(max(used_bytes(mask & ((1 << 224) - 1))) for mask in masks) + 1
        slots = [(phase, lane) for phase in range(4) for lane in range(lanes)
                 if not (masks[phase] >> (8 * lane)) & 0xFF]
        if slots:
            found[layer] = slots
    assert found == empty


@pytest.mark.parametrize("hidden, layer, count", [(6, 2, 121), (6, 1, 85), (3, 2, 34), (3, 3, 23)])
def test_bytes_used_per_set(hidden, layer, count):
    masks = dpd.used_bits(*dpd.layer_shapes(hidden)[layer - 1])
    assert sum(len(used_bytes(mask)) for mask in masks) == count


@pytest.mark.parametrize("hidden", SIZES)
def test_pack_unpack_round_trip_every_layer(hidden):
    rng = random.Random(hidden)
    for coefs, shape in zip(random_network(rng, hidden), dpd.layer_shapes(hidden)):
        words = dpd.pack_set(coefs, *shape)
        assert all(word & ~mask == 0 for word, mask in zip(words, dpd.used_bits(*shape)))
        assert dpd.unpack_set(words, *shape) == coefs


# Padding of unused bytes

@pytest.mark.parametrize("doubled", [False, True])
@pytest.mark.parametrize("hidden", SIZES)
def test_padding_fills_only_unused_bytes(hidden, doubled):
    rng = random.Random(f"padding {hidden}")
    for coefs, shape in zip(random_network(rng, hidden, weight_limit=64), dpd.layer_shapes(hidden)):
        words = dpd.pack_set(coefs, *shape)
        padded = make_cases.pad_words(words, *shape, rng, doubled)
        for word, new, mask in zip(words, padded, dpd.used_bits(*shape)):
            assert new & mask == word
            for byte in range(32):
                free = ~(mask >> (8 * byte)) & 0xFF
                assert free == 0 or (new >> (8 * byte)) & free
                if doubled and byte < 28 and free:
                    assert -64 <= dpd.to_signed(new >> (8 * byte), 8) <= 63


@pytest.mark.parametrize("hidden", SIZES)
def test_padding_does_not_change_the_result(hidden):
    rng = random.Random(f"network {hidden}")
    network = random_network(rng, hidden)
    shapes = dpd.layer_shapes(hidden)
    padded = []
    for coefs, shape in zip(network, shapes):
        bank = [0] * dpd.WORDS_PER_BANK
        words = make_cases.pad_words(dpd.pack_set(coefs, *shape), *shape, rng)
        assert words != dpd.pack_set(coefs, *shape)
        for phase, word in enumerate(words):
            bank[dpd.word_address(7, phase)] = word
        padded.append(dpd.read_set(bank, 7, *shape))
    assert padded == network

    samples = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(200)]
    samples += [(-32768, -32768), (32767, 32767), (0, 0)]
    assert dpd.run_network(samples, padded) == dpd.run_network(samples, network)


# Committed vectors

def read_hex(path):
    return [int(line, 16) for line in path.read_text().splitlines() if line.strip() and not line.startswith("//")]


@pytest.mark.parametrize("folder, hidden", [("cases", 6), ("cases_h3", 3)])
@pytest.mark.parametrize("name", ["workload", "swap", "saturation", "invalid"])
def test_committed_outputs_follow_from_the_coefficient_words(folder, hidden, name):
    path = TESTS / folder
    header = f"// generated by {make_cases.command(hidden)}; do not edit"
    assert (path / f"{name}_coef.hex").read_text().splitlines()[0] == header
    image = read_hex(path / f"{name}_coef.hex")
    inputs = read_hex(path / f"{name}_in.hex")
    expected = read_hex(path / f"{name}_out.hex")
    size, blocks, boundary, bank1, set1, bank2, set2 = read_hex(path / f"{name}_case.hex")
    assert len(image) == 384 and len(inputs) == size and len(expected) == size * blocks

    # Decode every layer from the words that the bench loads, padding and all
    def network(bank, set_number):
        return [dpd.read_set(image[layer * 128 + bank * 64:layer * 128 + bank * 64 + 64], set_number, *shape)
                for layer, shape in enumerate(dpd.layer_shapes(hidden))]

    valids = [line >> 32 for line in inputs]
    words = [line & 0xFFFFFFFF for line in inputs]
    first = network(bank1, set1)
    for block in range(blocks):
        if blocks == 1:
            stream = dpd.run_stream(valids, words, first)
        else:
            stream = dpd.run_stream(valids, words, first, network(bank2, set2), boundary + block)
        assert [(valid << 32) | data for valid, data in stream] == expected[block * size:(block + 1) * size]


# Limits that the cases reach

@pytest.fixture(scope="module")
def six_channel_statistics(tmp_path_factory):
    return make_cases.generate(6, tmp_path_factory.mktemp("hidden6")).statistics


@pytest.mark.parametrize("hidden", [3, 4, 5])
def test_cases_reach_the_limits_of_six_channels(hidden, six_channel_statistics, tmp_path):
    # Count an end as reached when at least 1% of the layer's values sit there
    statistics = make_cases.generate(hidden, tmp_path).statistics
    for name, layers in six_channel_statistics.items():
        for layer, (reference, counts) in enumerate(zip(layers, statistics[name]), start=1):
            floor = sum(counts) / 100
            for which, before, after in zip(("low end", "high end", "inside"), reference, counts):
                if before:
                    assert after >= floor, f"{name} layer {layer} {which}: {before} at six channels, {after} at {hidden}"


def test_three_channel_cases_pass_just_above_six_on_every_channel(tmp_path):
    above_six = make_cases.generate(3, tmp_path).above_six
    for layer in range(2):
        totals = [sum(counts[layer][channel] for counts in above_six.values()) for channel in range(3)]
        assert all(totals), f"layer {layer + 1}: results just above 6.0 per channel {totals}"
