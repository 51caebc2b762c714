import os

CTU_SIZE = 64
UNIT_SIZE = 8
MAX_DEPTH = 3

CANDIDATE_WORD = 1
CANDIDATE_LAST = 2
COST_WORD = 3
NO_CHANGE = 0xFFFFFFFF

STATE_WORDS = range(40, 49)
ZERO_STATE = (0,) * len(STATE_WORDS)

FLAG_MALFORMED = 1
FLAG_ERR_DEPTH = 2
FLAG_ERR_LAST = 4


class ModelError(Exception):
    pass


# GEOMETRY

class Config:
    def __init__(self, width, height, lam):
        if width % UNIT_SIZE or height % UNIT_SIZE or width <= 0 or height <= 0:
            raise ModelError("picture size %dx%d is not a positive multiple of 8" % (width, height))
        self.width = width
        self.height = height
        self.lam = lam

    @property
    def columns(self):
        return -(-self.width // CTU_SIZE)

    @property
    def rows(self):
        return -(-self.height // CTU_SIZE)


class Node:
    def __init__(self, depth, x, y, path):
        self.depth = depth
        self.x = x
        self.y = y
        self.path = path
        self.size = CTU_SIZE >> depth

    def children(self):
        half = self.size // 2
        for quadrant in range(4):
            yield Node(self.depth + 1,
                       self.x + (quadrant & 1) * half,
                       self.y + (quadrant >> 1) * half,
                       self.path + (quadrant,))

    def kind(self, config):
        if self.x >= config.width or self.y >= config.height:
            return "outside"
        if self.x + self.size <= config.width and self.y + self.size <= config.height:
            return "inside"
        return "crossing"

    def name(self):
        return "Q" + "".join(str(quadrant) for quadrant in self.path) if self.path else "CTU"


def z_index(unit_x, unit_y):
    index = 0
    for bit in range(3):
        index |= ((unit_x >> bit) & 1) << (2 * bit)
        index |= ((unit_y >> bit) & 1) << (2 * bit + 1)
    return index


def flag_bit(path):
    if len(path) == 0:
        return 0
    if len(path) == 1:
        return 1 + path[0]
    return 5 + 4 * path[0] + path[1]


def ctu_root(column, row):
    return Node(0, column * CTU_SIZE, row * CTU_SIZE, ())


def evaluated_nodes(column, row, config):
    found = []

    def walk(node):
        kind = node.kind(config)
        if kind == "outside":
            return
        if kind == "inside":
            found.append(node)
        if node.depth < MAX_DEPTH:
            for child in node.children():
                walk(child)

    walk(ctu_root(column, row))
    return found


# CONFIGURATION SCHEDULE

class CtuStep:
    def __init__(self, index, column, row, config, picture):
        self.index = index
        self.column = column
        self.row = row
        self.config = config
        self.picture = picture
        self.last = column == config.columns - 1 and row == config.rows - 1


def ctu_sequence(schedule, ctu_count):
    changes = dict(schedule)
    if 0 not in changes:
        raise ModelError("the schedule has no configuration for the first CTU")
    column = row = 0
    picture = -1
    config = None
    steps = []
    for index in range(ctu_count):
        if index in changes:
            config = changes[index]
            # A set taken before a CTU outside the new size starts a new picture.
            if column * CTU_SIZE >= config.width or row * CTU_SIZE >= config.height:
                column = row = 0
        if column == 0 and row == 0:
            picture += 1
        steps.append(CtuStep(index, column, row, config, picture))
        column += 1
        if column == config.columns:
            column = 0
            row += 1
            if row == config.rows:
                row = 0
    return steps


# CANDIDATE WORD FIELDS

def word_byte(word, index):
    return (word >> (8 * index)) & 0xFF


def word_half(word, index):
    return (word >> (32 * index)) & 0xFFFFFFFF


def take_word(words, address, node):
    if address not in words:
        raise ModelError("%s at (%d, %d): candidate word %d was never sent" % (node.name(), node.x, node.y, address))
    return words[address]


def byte_run(words, base, count, node):
    return [word_byte(take_word(words, base + index // 8, node), index % 8) for index in range(count)]


def record_run(words, base, count, node):
    return [word_half(take_word(words, base + index // 2, node), index % 2) for index in range(count)]


def end_state(words, node):
    return tuple(take_word(words, address, node) for address in STATE_WORDS)


# SUBSTITUTION

def substitute(samples):
    if all(sample is None for sample in samples):
        return [128] * len(samples)
    result = list(samples)
    if result[0] is None:
        result[0] = next(sample for sample in samples if sample is not None)
    for index in range(1, len(result)):
        if result[index] is None:
            result[index] = result[index - 1]
    return result


# BEAT PACKING

def pack_bytes(values):
    word = 0
    for index, value in enumerate(values):
        word |= value << (8 * index)
    return word


def lanes_to_beats(lanes):
    if len(lanes) % 2:
        lanes = lanes + [0]
    return [lanes[2 * beat] | (lanes[2 * beat + 1] << 64) for beat in range(len(lanes) // 2)]


def records_to_beats(records):
    beats = []
    for start in range(0, len(records), 4):
        beat = 0
        for index, record in enumerate(records[start:start + 4]):
            beat |= record << (32 * index)
        beats.append(beat)
    return beats


def set_length(size):
    units = size // 2 + 1
    return 1 + 4 + (size // 4 + 1) + 2 * (size // 8 + 1) + -(-units // 4)


# DECISION WORD

def decision_word(step, decided_split):
    split_flags = 0
    crossing_flags = 0

    def walk(node):
        nonlocal split_flags, crossing_flags
        kind = node.kind(step.config)
        if kind == "outside" or node.depth == MAX_DEPTH:
            return
        bit = flag_bit(node.path)
        if kind == "crossing":
            split_flags |= 1 << bit
            crossing_flags |= 1 << bit
        elif decided_split[node.path]:
            split_flags |= 1 << bit
        else:
            return
        for child in node.children():
            walk(child)

    walk(ctu_root(step.column, step.row))
    return (split_flags
            | crossing_flags << 21
            | step.column << 42
            | step.row << 47
            | int(step.last) << 52)


# REFERENCE MODEL

class SetRecord:
    def __init__(self, step, node, beats):
        self.step = step
        self.node = node
        self.beats = beats


class Result:
    def __init__(self):
        self.sets = []
        self.decisions = []
        self.err_depth = False
        self.err_last = False
        self.cu_count = 0

    @property
    def beats(self):
        return [(index == len(record.beats) - 1, beat)
                for record in self.sets
                for index, beat in enumerate(record.beats)]

    @property
    def flags(self):
        return (FLAG_ERR_DEPTH if self.err_depth else 0) | (FLAG_ERR_LAST if self.err_last else 0)


class Closed:
    def __init__(self, cost, state):
        self.cost = cost
        self.state = state


class Model:
    def __init__(self, schedule):
        self.schedule = schedule

    def run(self, entries, ctu_count):
        self.entries = entries
        self.position = 0
        self.result = Result()
        previous_state = ZERO_STATE

        for step in ctu_sequence(self.schedule, ctu_count):
            self.step = step
            # Nothing of an earlier picture is ever available.
            if step.column == 0 and step.row == 0:
                self.luma = {}
                self.cb = {}
                self.cr = {}
                self.modes = {}
            self.decided_split = {}
            closed = self.visit(ctu_root(step.column, step.row), previous_state)
            previous_state = closed.state
            self.result.decisions.append(decision_word(step, self.decided_split))

        if self.position != len(entries):
            raise ModelError("%d engine entries left after the last CTU" % (len(entries) - self.position))
        return self.result

    # Quadtree walk

    def visit(self, node, start_state):
        config = self.step.config
        kind = node.kind(config)
        if kind == "outside":
            return None

        if kind == "inside":
            self.send_set(node, start_state)
            words, cost = self.take_cu(node)
            distortion = cost & 0xFFFFFFFF
            rate = (cost >> 32) & 0xFFFF
            split_rate = (cost >> 48) & 0xFFF
            unsplit_cost = distortion + config.lam * rate
            if node.depth == MAX_DEPTH:
                self.write_border(node, words)
                return Closed(unsplit_cost, end_state(words, node))

        # An outside sibling is skipped, so the previous sibling is the previous CU in coding order.
        child_state = start_state
        children_cost = 0
        last_child = None
        for child in node.children():
            closed = self.visit(child, child_state)
            if closed is None:
                continue
            child_state = closed.state
            last_child = closed
            if kind == "inside":
                children_cost += closed.cost

        if kind == "crossing":
            return Closed(None, last_child.state)

        split_cost = config.lam * split_rate + children_cost
        if split_cost < unsplit_cost:
            self.decided_split[node.path] = True
            return Closed(split_cost, last_child.state)
        self.decided_split[node.path] = False
        self.write_border(node, words)
        return Closed(unsplit_cost, end_state(words, node))

    def take_cu(self, node):
        words = {}
        seen_last = False
        while True:
            if self.position >= len(self.entries):
                raise ModelError("engine entries end before the cost of %s in CTU %d"
                                 % (node.name(), self.step.index))
            kind, address, data = self.entries[self.position]
            self.position += 1
            if kind in (CANDIDATE_WORD, CANDIDATE_LAST):
                if seen_last:
                    raise ModelError("candidate word after cand_last in %s of CTU %d"
                                     % (node.name(), self.step.index))
                words[address] = data
                seen_last = kind == CANDIDATE_LAST
            elif kind == COST_WORD:
                if not seen_last:
                    self.result.err_last = True
                if (data >> 60) & 3 != node.depth:
                    self.result.err_depth = True
                self.result.cu_count += 1
                return words, data
            else:
                raise ModelError("engine entry kind %d is not defined" % kind)

    # Running picture

    def write_border(self, node, words):
        size = node.size
        count = size // UNIT_SIZE
        bottom = node.y + size - 1
        right = node.x + size - 1
        for index, value in enumerate(byte_run(words, 0, size, node)):
            self.luma[(node.x + index, bottom)] = value
        for index, value in enumerate(byte_run(words, 8, size, node)):
            self.luma[(right, node.y + index)] = value

        chroma_size = size // 2
        chroma_x = node.x // 2
        chroma_y = node.y // 2
        for plane, base in ((self.cb, 16), (self.cr, 24)):
            for index, value in enumerate(byte_run(words, base, chroma_size, node)):
                plane[(chroma_x + index, chroma_y + chroma_size - 1)] = value
            for index, value in enumerate(byte_run(words, base + 4, chroma_size, node)):
                plane[(chroma_x + chroma_size - 1, chroma_y + index)] = value

        unit_x = node.x // UNIT_SIZE
        unit_y = node.y // UNIT_SIZE
        for index, record in enumerate(record_run(words, 32, count, node)):
            self.modes[(unit_x + index, unit_y + count - 1)] = record
        for index, record in enumerate(record_run(words, 36, count, node)):
            self.modes[(unit_x + count - 1, unit_y + index)] = record

    def read(self, plane, position, node):
        if position not in plane:
            raise ModelError("%s of CTU %d reads (%d, %d), which is available but was never written"
                             % (node.name(), self.step.index, position[0], position[1]))
        return plane[position]

    # Reference set

    def available(self, unit_x, unit_y, node):
        config = self.step.config
        if not (0 <= unit_x < config.width and 0 <= unit_y < config.height):
            return False
        unit_ctu = (unit_y // CTU_SIZE, unit_x // CTU_SIZE)
        own_ctu = (self.step.row, self.step.column)
        if unit_ctu != own_ctu:
            return unit_ctu < own_ctu
        unit_order = z_index((unit_x % CTU_SIZE) // UNIT_SIZE, (unit_y % CTU_SIZE) // UNIT_SIZE)
        node_order = z_index((node.x % CTU_SIZE) // UNIT_SIZE, (node.y % CTU_SIZE) // UNIT_SIZE)
        return unit_order < node_order

    def send_set(self, node, start_state):
        size = node.size
        side_units = size // 4
        x0 = node.x
        y0 = node.y

        # Neighbour units in scan order
        units = [(x0 - UNIT_SIZE, y0 + 2 * size - UNIT_SIZE * (index + 1)) for index in range(side_units)]
        units.append((x0 - UNIT_SIZE, y0 - UNIT_SIZE))
        units += [(x0 + UNIT_SIZE * index, y0 - UNIT_SIZE) for index in range(side_units)]
        availability = [self.available(unit_x, unit_y, node) for unit_x, unit_y in units]

        # Luma
        luma_positions = []
        for index in range(side_units):
            luma_positions.append([(x0 - 1, y0 + 2 * size - 1 - 8 * index - sample) for sample in range(8)])
        luma_positions.append([(x0 - 1, y0 - 1)])
        for index in range(side_units):
            luma_positions.append([(x0 + 8 * index + sample, y0 - 1) for sample in range(8)])
        luma = self.plane_samples(self.luma, luma_positions, availability, node)
        luma_lanes = []
        start = 0
        for positions in luma_positions:
            luma_lanes.append(pack_bytes(luma[start:start + len(positions)]))
            start += len(positions)

        # Chroma
        chroma_size = size // 2
        chroma_x = x0 // 2
        chroma_y = y0 // 2
        chroma_positions = []
        for index in range(side_units):
            chroma_positions.append([(chroma_x - 1, chroma_y + 2 * chroma_size - 1 - 4 * index - sample)
                                     for sample in range(4)])
        chroma_positions.append([(chroma_x - 1, chroma_y - 1)])
        for index in range(side_units):
            chroma_positions.append([(chroma_x + 4 * index + sample, chroma_y - 1) for sample in range(4)])
        chroma_beats = []
        for plane in (self.cb, self.cr):
            samples = self.plane_samples(plane, chroma_positions, availability, node)
            left = samples[:size]
            corner = samples[size]
            above = samples[size + 1:]
            lanes = [pack_bytes(left[start:start + 8]) for start in range(0, size, 8)]
            lanes.append(corner)
            lanes += [pack_bytes(above[start:start + 8]) for start in range(0, size, 8)]
            chroma_beats.append(lanes_to_beats(lanes))

        # Mode records
        records = []
        for (unit_x, unit_y), present in zip(units, availability):
            records.append(self.read(self.modes, (unit_x // UNIT_SIZE, unit_y // UNIT_SIZE), node) if present else 0)

        # Header and start state
        picture_start = x0 == 0 and y0 == 0
        state = ZERO_STATE if picture_start else start_state
        available_bits = 0
        for index, present in enumerate(availability):
            available_bits |= int(present) << index
        header = (node.depth
                  | ((x0 % CTU_SIZE) // UNIT_SIZE) << 2
                  | ((y0 % CTU_SIZE) // UNIT_SIZE) << 5
                  | self.step.column << 8
                  | self.step.row << 13
                  | int(picture_start) << 18
                  | available_bits << 19)

        beats = [header | state[8] << 64]
        beats += lanes_to_beats(list(state[:8]))
        beats += lanes_to_beats(luma_lanes)
        beats += chroma_beats[0]
        beats += chroma_beats[1]
        beats += records_to_beats(records)
        if len(beats) != set_length(size):
            raise ModelError("set of %s has %d beats" % (node.name(), len(beats)))
        self.result.sets.append(SetRecord(self.step, node, beats))

    def plane_samples(self, plane, unit_positions, availability, node):
        samples = []
        for positions, present in zip(unit_positions, availability):
            for position in positions:
                samples.append(self.read(plane, position, node) if present else None)
        return substitute(samples)


# CASE FILES

def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not text or text.startswith("//"):
                continue
            values.append(int(text, 16))
    return values


class Case:
    def __init__(self, folder):
        self.folder = folder
        self.cfg = read_hex(os.path.join(folder, "cfg.hex"))
        if len(self.cfg) != 12:
            raise ModelError("%s: cfg.hex holds %d words, not 12" % (folder, len(self.cfg)))
        self.schedule = [(0, Config(self.cfg[0], self.cfg[1], self.cfg[2]))]
        if self.cfg[4] != NO_CHANGE:
            self.schedule.append((self.cfg[4], Config(self.cfg[5], self.cfg[6], self.cfg[7])))
        self.decision_count = self.cfg[3]
        self.entries = [((value >> 72) & 0xF, (value >> 64) & 0xFF, value & ((1 << 64) - 1))
                        for value in read_hex(os.path.join(folder, "engine.hex"))]
        self.ref = [(bool((value >> 128) & 1), value & ((1 << 128) - 1))
                    for value in read_hex(os.path.join(folder, "ref.hex"))]
        self.dec = read_hex(os.path.join(folder, "dec.hex"))

    def run_model(self):
        return Model(self.schedule).run(self.entries, self.decision_count)
