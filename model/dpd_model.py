# Campobasso-DPD reference model

from dataclasses import dataclass

Q_MIN = -32768
Q_MAX = 32767
RELU6_MAX = 6144
FEATURES = 4
OUTPUTS = 2
TAPS = 3
WORDS_PER_BANK = 64


@dataclass
class CoefficientSet:
    weights: list  # weights[o][k][i], signed INT8
    biases: list   # biases[o], signed Q6.10
    scale: int     # exponent e, 0 to 15


def layer_shapes(hidden):
    if not 3 <= hidden <= 6:
        raise ValueError(f"HIDDEN must be 3 to 6, got {hidden}")
    return [(FEATURES, hidden), (hidden, hidden), (hidden, OUTPUTS)]


def wrap32(value):
    return ((value + (1 << 31)) & 0xFFFFFFFF) - (1 << 31)


def saturate(value, low, high):
    return max(low, min(high, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def split_word(word):
    return to_signed(word >> 16, 16), to_signed(word, 16)


def join_word(i_value, q_value):
    return ((i_value & 0xFFFF) << 16) | (q_value & 0xFFFF)


def features(i_value, q_value):
    m2 = min((i_value * i_value + q_value * q_value + 512) >> 10, Q_MAX)
    m4 = min((m2 * m2 + 512) >> 10, Q_MAX)
    return [i_value, q_value, m2, m4]


def layer_sample(coefs, taps, relu):
    """One output vector from taps = [a[n], a[n-1], a[n-2]]."""
    e = coefs.scale
    rounding = 1 << (e - 1) if e > 0 else 0
    outputs = []
    for o, bias in enumerate(coefs.biases):
        acc = (bias << e) + rounding
        for k in range(TAPS):
            for i, activation in enumerate(taps[k]):
                acc += coefs.weights[o][k][i] * activation
        z = wrap32(acc) >> e
        outputs.append(saturate(z, 0, RELU6_MAX) if relu else saturate(z, Q_MIN, Q_MAX))
    return outputs


def run_layer(inputs, old, relu, new=None, boundary=None):
    """Layer outputs for every sample, switching from old to new at sample boundary."""
    width = len(inputs[0]) if inputs else 0

    # Take the history before sample 0 as zero, as after a core reset
    history = [[0] * width, [0] * width]
    outputs = []
    for n, sample in enumerate(inputs):
        coefs = new if new is not None and n >= boundary else old
        outputs.append(layer_sample(coefs, [sample, history[0], history[1]], relu))
        history = [sample, history[0]]
    return outputs


def run_network(samples, old, new=None, boundary=None):
    """Network outputs (I, Q) for samples (I, Q); old and new hold one set per layer."""
    activations = [features(i_value, q_value) for i_value, q_value in samples]
    for layer in range(3):
        activations = run_layer(activations, old[layer], relu=layer < 2,
                                new=None if new is None else new[layer],
                                boundary=boundary)
    return [tuple(y) for y in activations]


def run_stream(valids, words, old, new=None, boundary=None):
    """Output (valid, data) per slot for the input stream of valid bits and words."""
    samples = [split_word(word) if valid else (0, 0) for valid, word in zip(valids, words)]
    outputs = run_network(samples, old, new, boundary)
    stream = []
    for valid, (y0, y1) in zip(valids, outputs):
        stream.append((1, join_word(y0, y1)) if valid else (0, 0))
    return stream


# Coefficient memory layout

def weight_location(j):
    """Phase (word {set, phase}) and byte of product j."""
    return j % 4, j // 4


def product_number(o, k, i, inputs):
    return (TAPS * o + k) * inputs + i


def pack_set(coefs, inputs, outputs):
    """The four 256-bit words {set, 0..3} of one coefficient set."""
    if not 0 <= coefs.scale <= 15:
        raise ValueError(f"scale exponent {coefs.scale} out of range")
    words = [0, 0, 0, 0]

    # Place weights
    for o in range(outputs):
        for k in range(TAPS):
            for i in range(inputs):
                weight = coefs.weights[o][k][i]
                if not -128 <= weight <= 127:
                    raise ValueError(f"weight {weight} is not INT8")
                phase, byte = weight_location(product_number(o, k, i, inputs))
                words[phase] |= (weight & 0xFF) << (8 * byte)

    # Place biases and scale
    for o in range(outputs):
        bias = coefs.biases[o]
        if not Q_MIN <= bias <= Q_MAX:
            raise ValueError(f"bias {bias} is not 16-bit")
        words[o // 2] |= (bias & 0xFFFF) << (240 if o % 2 else 224)
    words[3] |= coefs.scale << 248
    return words


def used_bits(inputs, outputs):
    """Masks of the bits of words {set, 0..3} that a layer of this shape reads."""
    masks = [0, 0, 0, 0]
    for j in range(TAPS * inputs * outputs):
        phase, byte = weight_location(j)
        masks[phase] |= 0xFF << (8 * byte)
    for o in range(outputs):
        masks[o // 2] |= 0xFFFF << (240 if o % 2 else 224)
    masks[3] |= 0xF << 248
    return masks


def unpack_set(words, inputs, outputs):
    weights = [[[0] * inputs for _ in range(TAPS)] for _ in range(outputs)]
    for o in range(outputs):
        for k in range(TAPS):
            for i in range(inputs):
                phase, byte = weight_location(product_number(o, k, i, inputs))
                weights[o][k][i] = to_signed(words[phase] >> (8 * byte), 8)
    biases = [to_signed(words[o // 2] >> (240 if o % 2 else 224), 16) for o in range(outputs)]
    scale = (words[3] >> 248) & 0xF
    return CoefficientSet(weights, biases, scale)


def word_address(set_number, phase):
    return (set_number << 2) | phase


def load_bank(bank, set_number, coefs, inputs, outputs):
    """Write one set into a 64-word bank image (a list of ints)."""
    for phase, word in enumerate(pack_set(coefs, inputs, outputs)):
        bank[word_address(set_number, phase)] = word


def read_set(bank, set_number, inputs, outputs):
    words = [bank[word_address(set_number, phase)] for phase in range(4)]
    return unpack_set(words, inputs, outputs)
