from .network import FEATURES, SHIFT_NAMES, Template, WeightSet, signed

CONTROL_ADDRESS = 0x004
READ_ONLY_ADDRESSES = (0x000, 0x008, 0x010, 0x014, 0x018, 0x01C)
SHIFT_BASE = 0x040
TEMPLATE_BASE = 0x0800
WEIGHT_BASE = 0x1000

WEIGHT_SETS = 4
SET_WORDS = 16
USED_WORDS = 10
WORD_PARTS = 8
HEAD_WORD = 9


class AhbError(Exception):
    pass


def control_value(enable, weight_set):
    return (enable & 1) | (weight_set & 3) << 4


def shift_a_address(weight_set):
    return SHIFT_BASE + 8 * weight_set


def shift_b_address(weight_set):
    return SHIFT_BASE + 8 * weight_set + 4


def template_address(source_layer, destination_layer):
    return TEMPLATE_BASE + 8 * (16 * source_layer + destination_layer)


def weight_address(macro, weight_set, word, part):
    return WEIGHT_BASE + 0x800 * macro + 0x200 * weight_set + 0x20 * word + 4 * part


# template storage fold

def template_location(source_layer, destination_layer):
    a = source_layer
    b = destination_layer
    d = (b - a) % 16
    if 1 <= d <= 7:
        return 0, a << 3 | d
    if 9 <= d <= 15:
        return 1, b << 3 | (16 - d) & 7
    if d == 8:
        if a < 8:
            return 0, a << 3
        return 1, b << 3
    return (0 if a < 8 else 1), 1 << 6 | (a & 7) << 3


def fold_templates(flat):
    macros = [[None] * 128 for _ in range(2)]
    for a in range(16):
        for b in range(16):
            macro, address = template_location(a, b)
            assert macros[macro][address] is None
            macros[macro][address] = flat[16 * a + b]
    return macros


def check_template_fold():
    macros = fold_templates(list(range(256)))
    assert sorted(macros[0] + macros[1]) == list(range(256))

    # one address gives both directions of a pair, one from each macro
    for a in range(16):
        for b in range(16):
            macro, address = template_location(a, b)
            reverse_macro, reverse_address = template_location(b, a)
            assert 0 <= address < 128 and reverse_address == address
            assert reverse_macro == (macro if a == b else 1 - macro)


# weight word layout

def weight_set_words(weights):
    words = {}
    for macro in range(2):
        rows = range(4 * macro, 4 * macro + 4)
        for word in range(USED_WORDS):
            words[macro, word] = [0] * 32
        for local, output in enumerate(rows):
            for k in range(FEATURES):
                byte = 8 * local + k
                words[macro, 0][byte] = weights.projection[0][output][k]
                words[macro, 1][byte] = weights.update[0][output][k]
                words[macro, 2][byte] = weights.update[0][output][8 + k]
                words[macro, 4][byte] = weights.projection[1][output][k]
                words[macro, 5][byte] = weights.update[1][output][k]
                words[macro, 6][byte] = weights.update[1][output][8 + k]
                words[macro, 8][byte] = weights.hidden[output][k]
            words[macro, 3][8 * local] = weights.update[0][output][16]
            words[macro, 7][8 * local] = weights.update[1][output][16]
        score_row, pt_row = weights.head[macro]
        for k in range(FEATURES):
            words[macro, HEAD_WORD][k] = score_row[k]
            words[macro, HEAD_WORD][8 + k] = pt_row[k]
    return words


def used_parts(word):
    if word in (3, 7):
        return [0, 2, 4, 6]
    if word == HEAD_WORD:
        return [0, 1, 2, 3]
    return list(range(WORD_PARTS))


def part_value(signed_bytes, part):
    value = 0
    for index in range(4):
        value |= (signed_bytes[4 * part + index] & 0xFF) << (8 * index)
    return value


def shift_registers(shifts):
    shift_a = 0
    for position, name in enumerate(SHIFT_NAMES[:8]):
        assert 0 <= shifts[name] < 16
        shift_a |= shifts[name] << (4 * position)
    return shift_a, shifts["pt"]


def weight_set_writes(weights, weight_set):
    writes = []
    # parts that hold only unused bytes are left unwritten, since no pass reads them
    for (macro, word), signed_bytes in sorted(weight_set_words(weights).items()):
        for part in used_parts(word):
            writes.append((weight_address(macro, weight_set, word, part),
                           part_value(signed_bytes, part)))
    shift_a, shift_b = shift_registers(weights.shifts)
    writes.append((shift_a_address(weight_set), shift_a))
    writes.append((shift_b_address(weight_set), shift_b))
    return writes


def template_writes(templates):
    writes = []
    for a in range(16):
        for b in range(16):
            word = templates[16 * a + b].word()
            writes.append((template_address(a, b), word & 0xFFFFFFFF))
            writes.append((template_address(a, b) + 4, word >> 32))
    return writes


# register and memory state behind the AHB port

class Configuration:
    def __init__(self):
        self.template_parts = [[None, None] for _ in range(256)]
        self.weight_parts = [[[None] * WORD_PARTS for _ in range(64)] for _ in range(2)]
        self.clear_registers()

    def clear_registers(self):
        self.enable = 0
        self.weight_set = 0
        self.shift_a = [0] * WEIGHT_SETS
        self.shift_b = [0] * WEIGHT_SETS

    def write(self, address, data, held_sets=()):
        if address % 4 != 0 or not 0 <= data < 1 << 32:
            raise AhbError("unaligned write at 0x%04x" % address)

        if address in READ_ONLY_ADDRESSES:
            raise AhbError("write to read-only register 0x%03x" % address)

        if address == CONTROL_ADDRESS:
            self.enable = data & 1
            self.weight_set = data >> 4 & 3
            return

        if SHIFT_BASE <= address < SHIFT_BASE + 8 * WEIGHT_SETS:
            weight_set = (address - SHIFT_BASE) // 8
            if weight_set in held_sets:
                raise AhbError("shift write to held set %d" % weight_set)
            if address % 8 == 0:
                self.shift_a[weight_set] = data
            else:
                self.shift_b[weight_set] = data & 0xF
            return

        if TEMPLATE_BASE <= address < TEMPLATE_BASE + 0x800:
            if self.enable:
                raise AhbError("template write while enabled")
            offset = address - TEMPLATE_BASE
            self.template_parts[offset // 8][offset // 4 % 2] = data
            return

        if WEIGHT_BASE <= address < WEIGHT_BASE + 0x1000:
            offset = address - WEIGHT_BASE
            macro = offset // 0x800
            weight_set = offset // 0x200 % 4
            word = offset // 0x20 % 16
            part = offset // 4 % 8
            if weight_set in held_sets:
                raise AhbError("weight write to held set %d" % weight_set)
            self.weight_parts[macro][SET_WORDS * weight_set + word][part] = data
            return

        raise AhbError("unmapped address 0x%04x" % address)

    def templates(self):
        templates = []
        for index, (low, high) in enumerate(self.template_parts):
            if low is None or high is None:
                raise AssertionError("template %d read before it was written" % index)
            templates.append(Template.from_word(high << 32 | low))
        return templates

    def weight_byte(self, macro, weight_set, word, byte):
        value = self.weight_parts[macro][SET_WORDS * weight_set + word][byte // 4]
        if value is None:
            raise AssertionError("weight macro %d set %d word %d read before it was written"
                                 % (macro, weight_set, word))
        return signed(value >> (8 * (byte % 4)), 8)

    def weights(self, weight_set):
        def row(output, word, first_input=0, count=FEATURES):
            macro = output // 4
            local = output % 4
            return [self.weight_byte(macro, weight_set, word, 8 * local + k)
                    for k in range(first_input, first_input + count)]

        def update_row(output, base):
            return (row(output, base) + row(output, base + 1)
                    + row(output, base + 2, count=1))

        projection = [[row(o, 0) for o in range(FEATURES)],
                      [row(o, 4) for o in range(FEATURES)]]
        update = [[update_row(o, 1) for o in range(FEATURES)],
                  [update_row(o, 5) for o in range(FEATURES)]]
        hidden = [row(o, 8) for o in range(FEATURES)]
        head = []
        for macro in range(2):
            score_row = [self.weight_byte(macro, weight_set, HEAD_WORD, k) for k in range(8)]
            pt_row = [self.weight_byte(macro, weight_set, HEAD_WORD, 8 + k) for k in range(8)]
            head.append((score_row, pt_row))

        shifts = {}
        for position, name in enumerate(SHIFT_NAMES[:8]):
            shifts[name] = self.shift_a[weight_set] >> (4 * position) & 0xF
        shifts["pt"] = self.shift_b[weight_set] & 0xF
        return WeightSet(projection, update, hidden, head, shifts)

    def active_key(self):
        # everything that an event starting compute now would read
        weight_set = self.weight_set
        words = tuple(tuple(self.weight_parts[macro][SET_WORDS * weight_set + word])
                      for macro in range(2) for word in range(USED_WORDS))
        return (weight_set, words, self.shift_a[weight_set], self.shift_b[weight_set])
