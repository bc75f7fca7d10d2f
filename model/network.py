from dataclasses import dataclass, field

NODES = 16
FEATURES = 8
STREAM_NODES = 8
EDGE_LIMIT = 64
BARREL = 0
ENDCAP = 1


def requantize(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def clamp(value, low, high):
    return max(low, min(high, value))


def sat8(value):
    return clamp(value, -128, 127)


def sat12(value):
    return clamp(value, -2048, 2047)


def satu9(value):
    return clamp(value, 0, 511)


def relu(value):
    return max(value, 0)


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


# stub word

def stub_word(layer, chamber, local_phi, local_eta, bend, quality):
    assert 0 <= layer < 8 and 0 <= chamber < 32
    assert 0 <= local_phi < 2048 and 0 <= local_eta < 128
    assert -4 <= bend < 4 and 0 <= quality < 8
    return (layer << 29 | chamber << 24 | local_phi << 13 | local_eta << 6
            | (bend & 7) << 3 | quality)


def stub_quality(word):
    return word & 7


@dataclass
class Node:
    word: int
    stream: int
    layer: int
    phi: int
    eta: int
    features: list


def build_node(word, stream):
    layer = word >> 29 & 7
    chamber = word >> 24 & 31
    local_phi = word >> 13 & 0x7FF
    local_eta = word >> 6 & 0x7F
    bend = signed(word >> 3, 3)
    quality = word & 7
    assert quality != 0

    phi = 96 * chamber + local_phi // 8
    if stream == BARREL:
        eta = 3 * local_eta + 16 * layer
    else:
        phi += 48
        eta = 1000 - 4 * local_eta - 16 * layer

    features = [
        phi // 32 - 64,
        eta // 8 - 64,
        16 * bend,
        16 * quality - 64,
        16 * layer - 56,
        -64 if stream == BARREL else 64,
        16 * (local_phi % 8) - 56,
        8 * (local_eta % 16) - 60,
    ]
    assert 0 <= phi < 4096 and 0 <= eta < 1024
    assert all(-128 <= value <= 127 for value in features)
    return Node(word, stream, 8 * stream + layer, phi, eta, features)


def build_nodes(barrel_stubs, endcap_stubs):
    nodes = [None] * NODES
    for index, word in enumerate(barrel_stubs[:STREAM_NODES]):
        nodes[index] = build_node(word, BARREL)
    for index, word in enumerate(endcap_stubs[:STREAM_NODES]):
        nodes[STREAM_NODES + index] = build_node(word, ENDCAP)
    return nodes


# edge finding

@dataclass(frozen=True)
class Template:
    dphi_min: int
    dphi_max: int
    deta_min: int
    deta_max: int

    @classmethod
    def from_word(cls, word):
        return cls(signed(word, 16), signed(word >> 16, 16),
                   signed(word >> 32, 16), signed(word >> 48, 16))

    def word(self):
        return ((self.dphi_min & 0xFFFF) | (self.dphi_max & 0xFFFF) << 16
                | (self.deta_min & 0xFFFF) << 32 | (self.deta_max & 0xFFFF) << 48)

    def allows(self, source, destination):
        dphi = destination.phi - source.phi
        deta = destination.eta - source.eta
        return (self.dphi_min <= dphi <= self.dphi_max
                and self.deta_min <= deta <= self.deta_max)


def node_pairs():
    for i in range(NODES):
        for j in range(i + 1, NODES):
            yield i, j


def find_edges(nodes, templates):
    edges = []
    dropped = 0
    for i, j in node_pairs():
        if nodes[i] is None or nodes[j] is None:
            continue
        for source, destination in ((i, j), (j, i)):
            template = templates[16 * nodes[source].layer + nodes[destination].layer]
            if not template.allows(nodes[source], nodes[destination]):
                continue
            if len(edges) < EDGE_LIMIT:
                edges.append((source, destination))
            else:
                dropped += 1
    return edges, dropped


# network

@dataclass
class WeightSet:
    projection: list
    update: list
    hidden: list
    head: list
    shifts: dict


SHIFT_NAMES = ("proj1", "sum1", "update1", "proj2", "sum2", "update2",
               "hidden", "score", "pt")


def dense(weights, inputs):
    return [sum(weight * value for weight, value in zip(row, inputs))
            for row in weights]


def gather_sums(projection, edges):
    sums = [[0] * FEATURES for _ in range(NODES)]
    for source, destination in sorted(edges, key=lambda edge: (edge[1], edge[0])):
        for feature in range(FEATURES):
            message = projection[source][feature] - projection[destination][feature]
            sums[destination][feature] = sat12(sums[destination][feature] + message)
    return sums


@dataclass
class NetworkResult:
    accumulators: dict = field(default_factory=dict)
    projection: list = field(default_factory=list)
    sums: list = field(default_factory=list)
    features: list = field(default_factory=list)
    hidden: list = field(default_factory=list)
    score: list = field(default_factory=list)
    pt: list = field(default_factory=list)
    shifts: dict = field(default_factory=dict)


def run_network(nodes, edges, weights, gather=gather_sums):
    shifts = weights.shifts
    result = NetworkResult(shifts=shifts)
    h = [node.features if node else [0] * FEATURES for node in nodes]
    result.features.append(h)

    for layer in range(2):
        suffix = str(layer + 1)

        # projection
        accumulator = [dense(weights.projection[layer], h[n]) for n in range(NODES)]
        result.accumulators["proj" + suffix] = accumulator
        projection = [[sat8(requantize(value, shifts["proj" + suffix])) for value in row]
                      for row in accumulator]
        result.projection.append(projection)

        # gather
        sums = gather(projection, edges)
        result.sums.append(sums)

        # update
        inputs = []
        for n in range(NODES):
            quantized = [sat8(requantize(value, shifts["sum" + suffix])) for value in sums[n]]
            inputs.append(h[n] + quantized + [64])
        accumulator = [dense(weights.update[layer], inputs[n]) for n in range(NODES)]
        result.accumulators["update" + suffix] = accumulator
        h = [[relu(sat8(requantize(value, shifts["update" + suffix]))) for value in row]
             for row in accumulator]
        result.features.append(h)

    # head
    accumulator = [dense(weights.hidden, h[n]) for n in range(NODES)]
    result.accumulators["hidden"] = accumulator
    g = [[relu(sat8(requantize(value, shifts["hidden"]))) for value in row]
         for row in accumulator]
    result.hidden = g

    # the head output pass of cluster c covers nodes 8c to 8c + 7 with its own macro's rows
    score_accumulator = []
    pt_accumulator = []
    for n in range(NODES):
        score_row, pt_row = weights.head[n // STREAM_NODES]
        score_accumulator.append(dense([score_row], g[n])[0])
        pt_accumulator.append(dense([pt_row], g[n])[0])
    result.accumulators["score"] = score_accumulator
    result.accumulators["pt"] = pt_accumulator
    result.score = [sat8(requantize(value, shifts["score"])) for value in score_accumulator]
    result.pt = [satu9(requantize(value, shifts["pt"])) for value in pt_accumulator]
    return result


# sorter and candidate words

def select_candidates(nodes, scores):
    present = [n for n in range(NODES) if nodes[n] is not None]
    return sorted(present, key=lambda n: (-scores[n], n))[:3]


def candidate_word(number, node_index=None, pt=0, score=0, stub=0):
    if node_index is None:
        return (number & 0xFF) << 51
    return (1 << 63 | node_index << 59 | (number & 0xFF) << 51 | pt << 42
            | (score & 0xFF) << 34 | stub)


def candidate_words(number, nodes, result):
    chosen = select_candidates(nodes, result.score)
    words = [candidate_word(number, n, result.pt[n], result.score[n], nodes[n].word)
             for n in chosen]
    while len(words) < 3:
        words.append(candidate_word(number))
    return words
