"""Datteln-MXU test case generator: writes tests/cases/<case>.txt."""

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import mxu_model
from case_builder import CaseBuilder
from mxu_model import (
    REG_BANK_MAP0,
    REG_BANK_MAP1,
    REG_CONTROL,
    REG_ID,
    REG_STATUS,
    REG_TILE_BASE0,
    REG_TILE_BASE1,
    CaseError,
)

CASE_DIRECTORY = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")

USERS = 16
ANTENNAS = 64
GRAM_CYCLES = 4096
TILE_CYCLES = 64
SEGMENT_CYCLES = 8
ROT_CYCLES = 8
PIVOT_TO_ROT = 16
FULL_UPDATE_DISTANCE = 13
STATUS_DISTANCE = 16
STATUS_ALL = 0xF

# Bank maps that send column c to bank 4c + b
BANK_MAP_PLANE = [0xC840, 0xD951, 0xEA62, 0xFB73]

LARGEST = (-2048, 2047)

# Rule I1 sets the shortest gap between two PIVOTs and rule I5 the shortest
# gap from a PIVOT to a ROT. From a gap of 17 on, the first PIVOT has loaded
# its coefficients before the second is sampled.
PIVOT_GAPS = range(2, PIVOT_TO_ROT + 2)
ROT_GAPS = range(PIVOT_TO_ROT, PIVOT_TO_ROT + 4)


def random_element(rng):
    return (rng.randint(-2048, 2047), rng.randint(-2048, 2047))


def random_elements(rng):
    return [random_element(rng) for _ in range(mxu_model.ELEMENTS)]


def nonzero_elements(rng):
    elements = random_elements(rng)
    while elements[-1] == (0, 0):
        elements[-1] = random_element(rng)
    return elements


def largest_elements(rng):
    return [(rng.choice(LARGEST), rng.choice(LARGEST)) for _ in range(mxu_model.ELEMENTS)]


def nonzero_random_elements(rng):
    elements = random_elements(rng)
    for index, element in enumerate(elements):
        while element == (0, 0):
            element = random_element(rng)
        elements[index] = element
    return elements


def gram_chain(case, cycle, columns, start, register_set, offset, rng):
    """Present GRAM operations on columns 0 .. columns - 1, two cycles apart.

    A is random on the columns above 0, where the array ignores it."""
    for column in range(columns):
        case.gram(cycle + 2 * column, column, start, register_set, offset, random_elements(rng), random_elements(rng))


def status_check(case, cycle):
    """Read STATUS and clear every flag; return the next free request cycle."""
    cycle = case.request(cycle, 0, REG_STATUS)
    return case.request(cycle, 1, REG_STATUS, STATUS_ALL)


# Workload

def build_workload():
    rng = random.Random(0x5744)
    case = CaseBuilder("workload", "Three back-to-back Gram matrices at full rate, accumulate probes, reads of all 16 banks")
    tile_base = (0, 64)

    # Write both register sets
    cycle = 0
    for addr, value in ((REG_TILE_BASE0, tile_base[0]), (REG_TILE_BASE1, tile_base[1]),
                        (REG_BANK_MAP0, BANK_MAP_PLANE[0]), (REG_BANK_MAP1, BANK_MAP_PLANE[1])):
        cycle = case.request(cycle, 1, addr, value)
    first = 16

    # Present the matrices, reading the previous one in the odd cycles
    matrices = 3
    for matrix in range(matrices):
        base = first + GRAM_CYCLES * matrix
        register_set = matrix % 2
        channel = [[random_element(rng) for _ in range(USERS)] for _ in range(ANTENNAS)]
        case.mark(base, "matrix")
        for row in range(USERS):
            for group in range(USERS // mxu_model.COLUMNS):
                tile = mxu_model.COLUMNS * row + group
                for segment in range(ANTENNAS // mxu_model.ELEMENTS):
                    antennas = range(8 * segment, 8 * segment + 8)
                    row_user = [channel[antenna][row] for antenna in antennas]
                    for column in range(mxu_model.COLUMNS):
                        user = mxu_model.COLUMNS * group + column
                        column_user = [channel[antenna][user] for antenna in antennas]
                        op_cycle = base + TILE_CYCLES * tile + SEGMENT_CYCLES * segment + 2 * column
                        case.gram(op_cycle, column, segment == 0, register_set, tile, row_user, column_user)
        if matrix > 0:
            previous_set = (matrix - 1) % 2
            for tile in range(TILE_CYCLES):
                case.read(base + TILE_CYCLES * tile + 13, tile_base[previous_set] + tile, [previous_set] * 4)

    # Read the last matrix after its last update
    finish = first + GRAM_CYCLES * matrices
    last_set = (matrices - 1) % 2
    for tile in range(TILE_CYCLES):
        case.read(finish + 11 + tile, tile_base[last_set] + tile, [last_set] * 4)

    # Send set 1 to banks 4c + 2 for the probes
    case.request(finish + 20, 1, REG_BANK_MAP1, BANK_MAP_PLANE[2])

    # Probe each column with a chain that ends on it
    probe_start = finish + 11 + TILE_CYCLES + 8
    for lane in range(mxu_model.LANES):
        chain_cycle = probe_start + 40 * lane
        word = 16 + lane
        offset = (word - tile_base[1]) % mxu_model.WORDS
        # Repeat the row user on every operation of the chain, so that the
        # probe operation alone gives the expected word
        row_user = nonzero_elements(rng)
        for column in range(lane + 1):
            case.gram(chain_cycle + 2 * column, column, True, 1, offset, row_user, nonzero_elements(rng))
        probe_op = chain_cycle + 2 * lane
        case.mark(probe_op, "probe_op", lane)
        banks = [0] * mxu_model.LANES
        banks[lane] = 2
        for distance in (11, 12, 13, 14):
            case.read(probe_op + distance, word, banks)
            case.mark(probe_op + distance, "probe_read")

    # Write banks 4c + 3 and read the third and fourth bank of every group
    cover = probe_start + 40 * mxu_model.LANES + 10
    case.request(cover, 1, REG_BANK_MAP1, BANK_MAP_PLANE[3])
    chain_cycle = cover + 4
    gram_chain(case, chain_cycle, mxu_model.COLUMNS, True, 1, (20 - tile_base[1]) % mxu_model.WORDS, rng)
    last_op = chain_cycle + 2 * (mxu_model.COLUMNS - 1)
    case.read(last_op + FULL_UPDATE_DISTANCE, 20, [3] * 4)
    case.read(last_op + FULL_UPDATE_DISTANCE + 1, 16 + mxu_model.LANES - 1, [2] * 4)

    # Expect a clean STATUS
    status_cycle = last_op + FULL_UPDATE_DISTANCE + 1 + STATUS_DISTANCE
    case.request(status_cycle, 0, REG_STATUS)
    case.simulate(status_cycle + 12)
    if case.requests[-1].rdata != 0:
        raise CaseError("workload: final STATUS is not zero")
    return case


# Rotation

def pivot_operands(rng, previous):
    """Draw a PIVOT's operands and index whose coefficients differ from those of PREVIOUS."""
    while True:
        pivot = rng.randrange(mxu_model.ELEMENTS)
        a_elements = nonzero_random_elements(rng)
        b_elements = nonzero_random_elements(rng)
        coefficients = mxu_model.rotation_coefficients(a_elements[pivot], b_elements[pivot])
        if coefficients != previous:
            return pivot, a_elements, b_elements, coefficients


def add_pivot_pairs(case, cycle, rng, cursor, rot_and_read):
    """Present PIVOT, PIVOT and ROT at every pair of spacings; return the next free cycle.

    Every free cycle between the first PIVOT and the ROT carries a READ with
    fresh operands, so that the operand ports never rest at zero there."""
    print(f"make_cases: rotation, PIVOT gaps {PIVOT_GAPS[0]} to {PIVOT_GAPS[-1]}, "
          f"ROT gaps {ROT_GAPS[0]} to {ROT_GAPS[-1]}", flush=True)
    for pivot_gap in PIVOT_GAPS:
        for rot_gap in ROT_GAPS:
            # Present both PIVOTs and the ROT
            first = pivot_operands(rng, None)
            second = pivot_operands(rng, first[3])
            second_cycle = cycle + pivot_gap
            rot_cycle = second_cycle + rot_gap
            case.pivot(cycle, *first[:3])
            case.pivot(second_cycle, *second[:3])

            # Fill the free cycles with READs of the last ROT's words
            words = [(cursor[0] - 4 + k) % mxu_model.WORDS for k in range(4)]
            for index, read_cycle in enumerate(range(cycle + 1, rot_cycle)):
                if case.is_free(read_cycle):
                    a_elements = nonzero_random_elements(rng)
                    b_elements = nonzero_random_elements(rng)
                    case.op(read_cycle, mxu_model.encode_read(words[index % 4], [0] * mxu_model.LANES),
                            mxu_model.pack_elements(a_elements), mxu_model.pack_elements(b_elements))

            # Rotate with the second PIVOT's coefficients and read the words
            operands = [(nonzero_random_elements(rng), nonzero_random_elements(rng))]
            cycle = rot_and_read(rot_cycle, 1, 0, operands)
    return cycle


def build_rotation():
    rng = random.Random(0x524F54)
    case = CaseBuilder("rotation", "PIVOT and ROT sequences at rounding shifts 0, 10, 12 and 31, PIVOT pairs at every spacing")
    cursor = [0, 0]
    shift = 10

    def rot_and_read(first_rot, count, register_set, operands, read_base=0):
        """Present ROTs every 8 cycles and read their words; return the next free cycle."""
        rots = []
        for index in range(count):
            offset = cursor[register_set]
            cursor[register_set] = (offset + 4) % mxu_model.WORDS
            x, y = operands[index]
            case.rot(first_rot + ROT_CYCLES * index, register_set, offset, x, y)
            rots.append(offset)
        read_cycle = first_rot + ROT_CYCLES * (count - 1) + FULL_UPDATE_DISTANCE
        for offset in rots:
            for k in range(4):
                case.read(read_cycle, (read_base + offset + k) % mxu_model.WORDS, [register_set] * 4)
                read_cycle += 1
        return read_cycle + 1

    # Rotate before any PIVOT with the reset coefficients
    cycle = rot_and_read(2, 2, 0, [(random_elements(rng), random_elements(rng)) for _ in range(2)])

    # Run the pivot sequences
    sequences = [
        (10, (2047, 0), (20, 0), 3, 4, "small"),
        (10, (-1234, 567), (0, 0), 0, 2, "random"),
        (10, (0, 0), (0, 0), 5, 2, "random"),
        (10, (0, 0), (2047, 0), 1, 2, "random"),
        (10, (-1800, 900), (1, -1), 7, 2, "random"),
        (0, (-2048, -2048), (-2048, -2048), 2, 2, "largest"),
        (0, (2047, 2047), (-2048, 2047), 6, 4, "largest"),
        (0, (2047, -2048), (2047, -2048), 4, 2, "largest"),
        (12, (-2048, 0), (0, 2047), 0, 2, "largest"),
        (12, (1, 0), (0, 1), 2, 2, "random"),
        (12, (0, -1), (0, 0), 3, 2, "random"),
        (31, (700, -300), (-250, 900), 1, 2, "random"),
        (31, (-2048, -2048), (2047, 2047), 5, 2, "largest"),
        (10, (3, 4), (-5, 12), 6, 4, "random"),
    ]
    for index in range(6):
        shift_choice = (0, 10, 12)[index % 3]
        sequences.append((shift_choice, random_element(rng), random_element(rng), rng.randrange(8), 2, "random"))

    for sequence_index, (new_shift, a, b, pivot, count, kind) in enumerate(sequences):
        register_set = sequence_index % 2
        if new_shift != shift:
            cycle = case.request(cycle, 1, REG_CONTROL, new_shift)
            shift = new_shift
        make = largest_elements if kind == "largest" else random_elements
        operands = [(make(rng), make(rng)) for _ in range(count)]
        operands[0][0][pivot] = a
        operands[0][1][pivot] = b
        case.pivot(cycle, pivot, operands[0][0], operands[0][1])
        cycle = rot_and_read(cycle + PIVOT_TO_ROT, count, register_set, operands)

    # Keep the coefficients of a ROT that a later PIVOT overtakes
    cycle = case.request(cycle, 1, REG_CONTROL, 10)
    old_pivot = (random_elements(rng), random_elements(rng))
    new_pivot = (random_elements(rng), random_elements(rng))
    case.pivot(cycle, 4, *old_pivot)
    first_rot = cycle + PIVOT_TO_ROT
    case.rot(first_rot, 0, cursor[0], random_elements(rng), random_elements(rng))
    case.pivot(first_rot + 2, 1, *new_pivot)
    case.rot(first_rot + 2 + PIVOT_TO_ROT, 0, cursor[0] + 4, random_elements(rng), random_elements(rng))
    read_cycle = first_rot + 2 + PIVOT_TO_ROT + FULL_UPDATE_DISTANCE
    for k in range(8):
        case.read(read_cycle + k, cursor[0] + k, [0] * 4)
    cursor[0] += 8
    cycle = read_cycle + 10

    # Wrap the ROT words past the end of the bank
    cycle = case.request(cycle, 1, REG_TILE_BASE1, 126)
    cursor[1] = 0
    cycle = rot_and_read(cycle, 2, 1, [(random_elements(rng), random_elements(rng)) for _ in range(2)], read_base=126)

    # Follow each PIVOT by a second PIVOT and a ROT at every spacing
    cycle = add_pivot_pairs(case, cycle, random.Random(0x504950), cursor, rot_and_read)

    case.simulate(cycle + 8)
    return case


# Hazards

def encode_bank_map(banks):
    return mxu_model.Registers.encode_bank_map(banks)


def has_both_signs(row_user, column_user):
    """Return True if the eight products hold both signs in I and in Q."""
    products = [mxu_model.conj_product(a, b) for a, b in zip(row_user, column_user)]
    for part in (0, 1):
        values = [product[part] for product in products]
        if min(values) >= 0 or max(values) < 0:
            return False
    return True


def mixed_sign_column(rng, row_user, make):
    column_user = make(rng)
    while not has_both_signs(row_user, column_user):
        column_user = make(rng)
    return column_user


def mapped_chain(case, cycle, columns, start, offset, rng, make):
    """Present a GRAM chain on set 0 whose products hold both signs on every column."""
    row_user = make(rng)
    for column in range(columns):
        column_user = mixed_sign_column(rng, row_user, make)
        case.gram(cycle + 2 * column, column, start, 0, offset, row_user, column_user)


def read_back(case, cycle, targets):
    """READ every (bank, word) of targets, one bank of each group per READ; return the next free cycle."""
    pending = sorted(set(targets), key=lambda target: (target[1], target[0]))
    while pending:
        word = pending[0][1]
        banks = [None] * mxu_model.LANES
        for target in list(pending):
            bank, target_word = target
            group = bank // 4
            if target_word == word and banks[group] is None:
                banks[group] = bank % 4
                pending.remove(target)
        case.read(cycle, word, [0 if bank is None else bank for bank in banks])
        cycle += 1
    return cycle


def column_subsets(size):
    """Return every set of that many columns, in ascending order."""
    subsets = [[]]
    for column in range(mxu_model.COLUMNS):
        subsets += [subset + [column] for subset in subsets]
    return sorted(subset for subset in subsets if len(subset) == size)


def add_column_bank_pairs(case, cycle, rng):
    """Map every column to every bank and read every word back twice."""
    maps = mxu_model.BANKS
    first_word = 104

    # Accumulate two chains of both signs for each bank map
    targets = []
    for index in range(maps):
        banks = [(index + 4 * column) % mxu_model.BANKS for column in range(mxu_model.COLUMNS)]
        case.request(cycle, 1, REG_BANK_MAP0, encode_bank_map(banks))
        word = first_word + index
        mapped_chain(case, cycle + 1, mxu_model.COLUMNS, True, word, rng, largest_elements)
        mapped_chain(case, cycle + 9, mxu_model.COLUMNS, False, word, rng, random_elements)
        targets += [(bank, word) for bank in banks]
        cycle += 16
    last_op = cycle - 1

    # Read the words in ascending, then descending order
    cycle = max(cycle + 2, last_op + FULL_UPDATE_DISTANCE)
    cycle = read_back(case, cycle, targets)
    for index in reversed(range(maps)):
        case.read(cycle, first_word + index, [index % 4] * mxu_model.LANES)
        cycle += 1
    return cycle


def add_bank_conflicts(case, cycle, rng, status_checks):
    """Meet two, three and four columns on each bank and check bank_conflict for each bank."""
    subsets = column_subsets(2) + column_subsets(3) + column_subsets(4)
    first_word = 48
    for bank in range(mxu_model.BANKS):
        group = bank // 4
        other_index = (bank % 4 + 1) % 4

        # Send the subset to the bank and the other columns to other groups
        targets = []
        for index, subset in enumerate(subsets):
            banks = []
            others = 0
            for column in range(mxu_model.COLUMNS):
                if column in subset:
                    banks.append(bank)
                else:
                    others += 1
                    banks.append(4 * ((group + others) % 4) + other_index)
            case.request(cycle, 1, REG_BANK_MAP0, encode_bank_map(banks))
            word = first_word + index
            make = largest_elements if index % 2 else random_elements
            mapped_chain(case, cycle + 1, mxu_model.COLUMNS, True, word, rng, make)
            targets += [(target, word) for target in banks]
            cycle += 8
        last_op = cycle - 1

        # Read the words and the flag
        read_cycle = read_back(case, last_op + FULL_UPDATE_DISTANCE, targets)
        status_checks.append((len(case.requests), 1 << mxu_model.STATUS_BANK_CONFLICT))
        request_cycle = status_check(case, max(cycle, last_op + STATUS_DISTANCE))
        cycle = max(read_cycle, request_cycle)
    return cycle


def add_read_conflicts(case, cycle, rng, status_checks):
    """Collide a READ with an accumulate on each bank and check read_conflict for each bank."""
    word = 124
    for bank in range(mxu_model.BANKS):
        group = bank // 4
        index = bank % 4
        column = (bank + group) % mxu_model.COLUMNS

        # Send the column to the bank and the others to other groups
        banks = [4 * ((group + other - column) % 4) + (index + 1) % 4 for other in range(mxu_model.COLUMNS)]
        banks[column] = bank
        case.request(cycle, 1, REG_BANK_MAP0, encode_bank_map(banks))
        chain_cycle = cycle + 1
        mapped_chain(case, chain_cycle, column + 1, True, word, rng, random_elements)

        # Sample the bank at the read edge of one product
        product = bank % mxu_model.ELEMENTS
        column_op = chain_cycle + 2 * column
        read_cycle = column_op + 3 + product
        lanes = [(index + 2) % 4] * mxu_model.LANES
        lanes[group] = index
        case.read(read_cycle, word, lanes)

        # Read the word back, then the flag
        read_back(case, column_op + FULL_UPDATE_DISTANCE, [(target, word) for target in banks[:column + 1]])
        status_checks.append((len(case.requests), 1 << mxu_model.STATUS_READ_CONFLICT))
        cycle = status_check(case, read_cycle + STATUS_DISTANCE)
    return cycle


def build_hazards():
    rng = random.Random(0x48415A)
    case = CaseBuilder("hazards", "Bank bypass, every column on every bank, bank and read conflicts on every bank, issue rules, reserved opcodes")
    columns = mxu_model.COLUMNS

    # Fill the words that later sections accumulate into or expect unchanged
    cycle = 2
    prefill = [(0, word) for word in range(80, 104, 4)] + [(1, word) for word in range(0, 24, 4)] + [(1, 88)]
    for register_set, offset in prefill:
        case.rot(cycle, register_set, offset, random_elements(rng), random_elements(rng))
        cycle += ROT_CYCLES

    # Fill word 40 of every bank, one bank plane at a time
    cycle += 8
    for plane in range(4):
        case.request(cycle, 1, REG_BANK_MAP0, BANK_MAP_PLANE[plane])
        gram_chain(case, cycle + 2, columns, True, 0, 40, rng)
        cycle += 16
    case.request(cycle, 1, REG_BANK_MAP0, BANK_MAP_PLANE[0])

    # Read every bank in every lane
    for plane in range(4):
        case.read(cycle + plane, 40, [plane] * 4)
    cycle += 8

    # Update one word 1, 2 and 3 cycles apart on every column
    chains = [cycle, cycle + 8, cycle + 17, cycle + 27, cycle + 38]
    for index, chain_cycle in enumerate(chains):
        gram_chain(case, chain_cycle, columns, index == 0, 0, 44, rng)

    # Read the word in the idle port cycles between the updates
    for distance in range(10, 26):
        if case.is_free(chains[2] + distance):
            case.read(chains[2] + distance, 44, [0] * 4)
    last_update = chains[-1] + 2 * (columns - 1)
    case.read(last_update + FULL_UPDATE_DISTANCE, 44, [0] * 4)
    cycle = last_update + FULL_UPDATE_DISTANCE + 4

    # Load coefficients for the ROTs
    pair = ((rng.randint(-2048, 2047), 0), random_element(rng))
    pivot_x = random_elements(rng)
    pivot_y = random_elements(rng)
    pivot_x[0], pivot_y[0] = pair
    case.pivot(cycle, 0, pivot_x, pivot_y)
    rot_cycle = cycle + PIVOT_TO_ROT

    # Follow a ROT by a GRAM on its third word: gap 3, another word between
    case.rot(rot_cycle, 0, 60, random_elements(rng), random_elements(rng))
    gram_chain(case, rot_cycle + 8, columns, False, 0, 62, rng)

    # Follow a ROT by a GRAM on its last word: gap 2
    rot_cycle += 24
    case.rot(rot_cycle, 0, 64, random_elements(rng), random_elements(rng))
    gram_chain(case, rot_cycle + 9, columns, False, 0, 67, rng)

    # Follow a ROT by a GRAM on its last word: gap 1
    rot_cycle += 24
    case.rot(rot_cycle, 0, 68, random_elements(rng), random_elements(rng))
    gram_chain(case, rot_cycle + 8, columns, False, 0, 71, rng)

    # Overwrite a GRAM word with a ROT, then overlap two ROTs
    rot_cycle += 24
    gram_chain(case, rot_cycle, 1, False, 0, 72, rng)
    case.rot(rot_cycle + 8, 0, 72, random_elements(rng), random_elements(rng))
    case.rot(rot_cycle + 16, 0, 75, random_elements(rng), random_elements(rng))
    cycle = rot_cycle + 16 + FULL_UPDATE_DISTANCE + 2
    for word in range(60, 79):
        case.read(cycle, word, [0] * 4)
        cycle += 1
    cycle = status_check(case, cycle + 2)

    # Map columns 0 and 1 to bank 0
    shared_map = 0xC800
    case.request(cycle, 1, REG_BANK_MAP0, shared_map)
    cycle += 2

    # Interleave word 81 between two updates of word 80, two apart
    case.gram(cycle, 0, False, 0, 80, random_elements(rng), random_elements(rng))
    case.gram(cycle + 2, 1, False, 0, 81, random_elements(rng), random_elements(rng))
    case.gram(cycle + 9, 0, False, 0, 80, random_elements(rng), random_elements(rng))
    cycle += 20

    # Interleave word 83 between two updates of word 82, three apart
    case.gram(cycle, 0, False, 0, 82, random_elements(rng), random_elements(rng))
    case.gram(cycle + 2, 1, False, 0, 83, random_elements(rng), random_elements(rng))
    case.gram(cycle + 10, 0, False, 0, 82, random_elements(rng), random_elements(rng))
    cycle += 20

    # Rotate with two columns on one bank
    case.rot(cycle, 0, 84, random_elements(rng), random_elements(rng))
    last_raise = cycle
    cycle += 20
    for word in range(80, 88):
        case.read(cycle, word, [0] * 4)
        cycle += 1
    case.request(cycle, 1, REG_BANK_MAP0, BANK_MAP_PLANE[0])
    cycle = status_check(case, max(cycle + 3, last_raise + STATUS_DISTANCE))

    # Collide READs with the accumulates of a chain
    chain_cycle = cycle + 2
    gram_chain(case, chain_cycle, columns, True, 0, 90, rng)
    for distance in range(1, 22):
        if case.is_free(chain_cycle + distance):
            case.read(chain_cycle + distance, 90, [0, 0, 0, 0] if distance % 4 == 1 else [0, 1, 0, 1])
    last_raise = chain_cycle + 21
    cycle = status_check(case, last_raise + STATUS_DISTANCE)

    # Break I1: a PIVOT one cycle after a GRAM
    base = cycle + 2
    case.gram(base, 0, True, 0, 92, random_elements(rng), random_elements(rng))
    case.pivot(base + 1, 0, random_elements(rng), random_elements(rng))

    # Break I2: a second GRAM on column 0 six cycles later, and its follower loses I3
    case.gram(base + 6, 0, False, 0, 92, random_elements(rng), random_elements(rng))
    case.gram(base + 8, 1, True, 0, 92, random_elements(rng), random_elements(rng))

    # Accept a ROT that only the dropped PIVOT would have blocked
    case.rot(base + 16, 1, 0, random_elements(rng), random_elements(rng))
    last_raise = base + 8
    cycle = status_check(case, last_raise + STATUS_DISTANCE)

    # Break I2 after a ROT and I4 after a ROT
    base = cycle + 2
    case.rot(base, 1, 4, random_elements(rng), random_elements(rng))
    case.gram(base + 4, 0, True, 0, 93, random_elements(rng), random_elements(rng))
    case.rot(base + 6, 1, 8, random_elements(rng), random_elements(rng))
    last_raise = base + 6
    cycle = status_check(case, last_raise + STATUS_DISTANCE)

    # Break I4 after a GRAM
    base = cycle + 2
    case.gram(base, 0, True, 0, 94, random_elements(rng), random_elements(rng))
    case.rot(base + 7, 1, 12, random_elements(rng), random_elements(rng))
    last_raise = base + 7
    cycle = status_check(case, last_raise + STATUS_DISTANCE)

    # Break I5, then rotate at the least distance
    base = cycle + 2
    pivot_x = random_elements(rng)
    pivot_y = random_elements(rng)
    case.pivot(base, 2, pivot_x, pivot_y)
    case.rot(base + 15, 1, 16, random_elements(rng), random_elements(rng))
    case.rot(base + 16, 1, 20, random_elements(rng), random_elements(rng))
    last_raise = base + 15
    cycle = status_check(case, last_raise + STATUS_DISTANCE)

    # Break I3: column 1 one cycle late, then the chain goes on without it
    base = cycle + 2
    case.gram(base, 0, True, 0, 96, random_elements(rng), random_elements(rng))
    case.gram(base + 3, 1, True, 0, 96, random_elements(rng), random_elements(rng))
    case.gram(base + 5, 2, True, 0, 96, random_elements(rng), random_elements(rng))
    last_raise = base + 5
    cycle = status_check(case, last_raise + STATUS_DISTANCE)

    # Present every reserved opcode, one inside a chain
    base = cycle + 2
    case.gram(base, 0, True, 0, 98, random_elements(rng), random_elements(rng))
    case.op(base + 1, 0x7)
    case.gram(base + 2, 1, True, 0, 98, random_elements(rng), random_elements(rng))
    case.gram(base + 4, 2, True, 0, 98, random_elements(rng), random_elements(rng))
    case.gram(base + 6, 3, True, 0, 98, random_elements(rng), random_elements(rng))
    op_cycle = base + 8
    for opcode in [0, 5, 6] + list(range(8, 16)):
        case.op(op_cycle, opcode | (rng.getrandbits(60) << 4), rng.getrandbits(192), rng.getrandbits(192))
        op_cycle += 1
    last_raise = op_cycle - 1
    cycle = status_check(case, last_raise + STATUS_DISTANCE)

    # Present GRAM operations on the missing columns 4 to 7
    base = cycle + 2
    case.gram(base, 0, True, 0, 100, random_elements(rng), random_elements(rng))
    for column in range(4, 8):
        case.gram(base + 2 * (column - 3), column, True, 0, 100, random_elements(rng), random_elements(rng))
    last_raise = base + 8
    case.gram(base + 10, 0, False, 0, 100, random_elements(rng), random_elements(rng))
    cycle = status_check(case, last_raise + STATUS_DISTANCE)

    # Read every word that the rules touched
    cycle += 2
    for word in range(92, 102):
        case.read(cycle, word, [0] * 4)
        cycle += 1
    for word in range(0, 24):
        case.read(cycle, word, [1] * 4)
        cycle += 1

    # Cover every column on every bank, then the conflicts of every bank
    status_checks = []
    cycle = add_column_bank_pairs(case, cycle + 2, rng)
    cycle = add_bank_conflicts(case, cycle + 2, rng, status_checks)
    cycle = add_read_conflicts(case, cycle + 2, rng, status_checks)
    case.request(cycle, 1, REG_BANK_MAP0, BANK_MAP_PLANE[0])
    case.simulate(cycle + 8)

    # Confirm that each flag check saw its own bank's event alone
    for index, expected in status_checks:
        request = case.requests[index]
        if request.rdata != expected:
            raise CaseError(f"hazards: STATUS read in cycle {request.cycle} gives {request.rdata:x}, expected {expected:x}")
    return case


# Registers

def build_regs():
    rng = random.Random(0x524547)
    case = CaseBuilder("regs", "Register reads and writes, STATUS clearing, write timing against operations")
    defined = [REG_ID, REG_CONTROL, REG_STATUS, REG_BANK_MAP0, REG_BANK_MAP1, REG_TILE_BASE0, REG_TILE_BASE1]
    undefined = [0x03, 0x08, 0x1F, 0x20, 0x3F]

    # Read the reset values
    cycle = 0
    for addr in sorted(defined + undefined):
        cycle = case.request(cycle, 0, addr)

    # Write every address and read it back
    writes = [
        (REG_CONTROL, 0xFFFFFFFF), (REG_CONTROL, 0x00000003),
        (REG_BANK_MAP0, 0xFFFFFFFF), (REG_BANK_MAP0, 0x12345678),
        (REG_BANK_MAP1, 0xA5A5A5A5), (REG_BANK_MAP1, 0x00000000),
        (REG_TILE_BASE0, 0xFFFFFFFF), (REG_TILE_BASE0, 0x00000055),
        (REG_TILE_BASE1, 0xFFFFFF80), (REG_TILE_BASE1, 0x0000002A),
        (REG_ID, 0xFFFFFFFF), (REG_ID, 0x00000000),
        (REG_STATUS, 0xFFFFFFFF),
    ] + [(addr, 0xFFFFFFFF) for addr in undefined]
    for addr, value in writes:
        cycle = case.request(cycle, 1, addr, value)
        cycle = case.request(cycle, 0, addr)

    # Return to the reset values
    for addr, value in ((REG_CONTROL, 10), (REG_BANK_MAP0, BANK_MAP_PLANE[0]), (REG_BANK_MAP1, BANK_MAP_PLANE[1]),
                        (REG_TILE_BASE0, 0), (REG_TILE_BASE1, 0)):
        cycle = case.request(cycle, 1, addr, value)

    # Raise all four flags
    base = cycle + 2
    case.op(base, 0x9)
    case.gram(base + 2, 0, True, 0, 10, random_elements(rng), random_elements(rng))
    case.pivot(base + 3, 0, random_elements(rng), random_elements(rng))
    case.read(base + 6, 10, [0] * 4)
    case.request(base + 12, 1, REG_BANK_MAP0, 0xC800)
    case.gram(base + 16, 0, True, 0, 11, random_elements(rng), random_elements(rng))
    case.gram(base + 18, 1, True, 0, 12, random_elements(rng), random_elements(rng))
    last_raise = base + 18
    cycle = case.request(last_raise + 2, 1, REG_BANK_MAP0, BANK_MAP_PLANE[0])

    # Clear the flags one by one
    cycle = max(cycle, last_raise + STATUS_DISTANCE)
    for mask in (0x0, 0x1, 0x0, 0xC, 0x2):
        cycle = case.request(cycle, 0, REG_STATUS)
        cycle = case.request(cycle, 1, REG_STATUS, mask)
    cycle = case.request(cycle, 0, REG_STATUS)

    # Fill the words that the timing checks read
    base = cycle + 2
    for index, offset in enumerate((5, 25, 45)):
        gram_chain(case, base + 8 * index, mxu_model.COLUMNS, True, 0, offset, rng)
    cycle = base + 40

    # Write TILE_BASE0 with a GRAM in the request cycle, then in the cycle after
    case.request(cycle, 1, REG_TILE_BASE0, 20)
    case.gram(cycle, 0, False, 0, 5, random_elements(rng), random_elements(rng))
    case.request(cycle + 10, 1, REG_TILE_BASE0, 40)
    case.gram(cycle + 11, 0, False, 0, 5, random_elements(rng), random_elements(rng))
    case.request(cycle + 20, 1, REG_TILE_BASE0, 0)
    cycle += 24

    # Write BANK_MAP0 with a GRAM in the request cycle, then in the cycle after
    case.request(cycle, 1, REG_BANK_MAP0, 0xC843)
    case.gram(cycle, 0, True, 0, 30, random_elements(rng), random_elements(rng))
    case.request(cycle + 10, 1, REG_BANK_MAP0, 0xC842)
    case.gram(cycle + 11, 0, True, 0, 31, random_elements(rng), random_elements(rng))
    case.request(cycle + 20, 1, REG_BANK_MAP0, BANK_MAP_PLANE[0])
    cycle += 24

    # Write CONTROL with a ROT in the request cycle, then in the cycle after
    case.pivot(cycle, 3, random_elements(rng), random_elements(rng))
    rot_cycle = cycle + PIVOT_TO_ROT
    case.request(rot_cycle, 1, REG_CONTROL, 12)
    case.rot(rot_cycle, 1, 32, random_elements(rng), random_elements(rng))
    case.request(rot_cycle + 10, 1, REG_CONTROL, 0)
    case.rot(rot_cycle + 11, 1, 36, random_elements(rng), random_elements(rng))
    case.request(rot_cycle + 20, 1, REG_CONTROL, 10)
    cycle = rot_cycle + 11 + FULL_UPDATE_DISTANCE + 2

    # Read the results of the timing checks
    for word, banks in ((5, [0] * 4), (25, [0] * 4), (45, [0] * 4), (30, [0] * 4), (31, [2, 0, 0, 0])):
        case.read(cycle, word, banks)
        cycle += 1
    for word in range(32, 40):
        case.read(cycle, word, [1] * 4)
        cycle += 1
    cycle += 4

    # Rewrite set 0 while a chain of set 0 is in flight
    chain_cycle = cycle
    gram_chain(case, chain_cycle, mxu_model.COLUMNS, True, 0, 50, rng)
    case.request(chain_cycle + 1, 1, REG_TILE_BASE0, 100)
    case.request(chain_cycle + 4, 1, REG_BANK_MAP0, 0x3210)
    gram_chain(case, chain_cycle + 8, mxu_model.COLUMNS, True, 0, 60, rng)
    case.request(chain_cycle + 10, 1, REG_TILE_BASE0, 0)
    case.request(chain_cycle + 13, 1, REG_BANK_MAP0, BANK_MAP_PLANE[0])

    # Rewrite set 1 and CONTROL while a ROT of set 1 is in flight
    rot_cycle = chain_cycle + 24
    case.rot(rot_cycle, 1, 40, random_elements(rng), random_elements(rng))
    case.request(rot_cycle + 1, 1, REG_TILE_BASE1, 70)
    case.request(rot_cycle + 4, 1, REG_BANK_MAP1, 0x7BE3)
    case.request(rot_cycle + 7, 1, REG_CONTROL, 4)
    case.rot(rot_cycle + 8, 1, 40, random_elements(rng), random_elements(rng))
    case.request(rot_cycle + 10, 1, REG_TILE_BASE1, 0)
    case.request(rot_cycle + 13, 1, REG_BANK_MAP1, BANK_MAP_PLANE[1])
    case.request(rot_cycle + 16, 1, REG_CONTROL, 10)
    cycle = rot_cycle + 8 + FULL_UPDATE_DISTANCE + 2

    # Read the words of both sets
    reads = [(50, [0] * 4), (22, [3, 0, 0, 0]), (32, [0] * 4), (32, [1, 0, 0, 0]), (60, [2, 0, 0, 0])]
    reads += [(word, [1] * 4) for word in (40, 41, 42, 43)]
    reads += [(word, [3, 3, 3, 2]) for word in (110, 111, 112, 113)]
    for word, banks in reads:
        case.read(cycle, word, banks)
        cycle += 1
    case.simulate(cycle + 8)
    return case


# Reset

def build_reset():
    rng = random.Random(0x525354)
    case = CaseBuilder("reset", "Resets of one and five cycles, idle and in mid-traffic, words of every bank kept")
    columns = mxu_model.COLUMNS

    def fill(cycle, offsets):
        for offset in offsets:
            gram_chain(case, cycle, columns, True, 0, offset, rng)
            cycle += 8
        return cycle

    def read_words(cycle, words, banks):
        for word in words:
            case.read(cycle, word, banks)
            cycle += 1
        return cycle

    # Fill words 0 to 7 of set 0 and 8 to 11 of set 1
    cycle = fill(2, range(8))
    for offset in range(8, 12):
        gram_chain(case, cycle, columns, True, 1, offset, rng)
        cycle += 8
    cycle += 8

    # Reset for one cycle while idle, after a register write
    case.request(cycle, 1, REG_CONTROL, 5)
    reset_cycle = cycle + 8
    case.reset(reset_cycle, 1)
    first = reset_cycle + 1
    case.gram(first, 0, True, 0, 12, random_elements(rng), random_elements(rng))
    cycle = case.request(first, 0, REG_CONTROL)
    cycle = read_words(first + 16, [0, 1, 12], [0] * 4)

    # Reset for five cycles while idle
    case.request(cycle, 1, REG_TILE_BASE0, 3)
    reset_cycle = cycle + 8
    case.reset(reset_cycle, 5)
    first = reset_cycle + 5
    case.read(first, 2, [0] * 4)
    cycle = case.request(first, 0, REG_TILE_BASE0)
    cycle = read_words(first + 4, [3, 12], [0] * 4)

    # Reset for one cycle in mid-traffic, with a request acknowledged in the reset cycle
    base = cycle + 2
    case.op(base, 0xB)
    tile = base + 20
    gram_chain(case, tile, columns, True, 0, 0, rng)
    gram_chain(case, tile + 8, columns, False, 0, 0, rng)
    gram_chain(case, tile + 16, 2, False, 0, 1, rng)
    reset_cycle = tile + 26
    case.gram(reset_cycle - 2, 0, False, 0, 2, random_elements(rng), random_elements(rng))
    for distance in range(6, 0, -1):
        if case.is_free(reset_cycle - distance):
            case.read(reset_cycle - distance, 4, [0, 1, 0, 1])
    case.request(reset_cycle - 2, 1, REG_TILE_BASE1, 33)
    case.reset(reset_cycle, 1)
    first = reset_cycle + 1
    case.gram(first, 0, True, 0, 5, random_elements(rng), random_elements(rng))
    cycle = case.request(first, 0, REG_TILE_BASE1)
    cycle = case.request(cycle, 0, REG_STATUS)
    cycle = read_words(first + 16, range(0, 8), [0] * 4)

    # Reset for five cycles in mid-traffic, with a write request held across it
    base = cycle + 2
    pivot_cycle = base
    case.pivot(pivot_cycle, 6, random_elements(rng), random_elements(rng))
    rot_cycle = pivot_cycle + PIVOT_TO_ROT
    case.rot(rot_cycle, 1, 8, random_elements(rng), random_elements(rng))
    case.pivot(rot_cycle + 2, 1, random_elements(rng), random_elements(rng))
    reset_cycle = rot_cycle + 7
    case.read(reset_cycle - 6, 9, [1] * 4)
    case.read(reset_cycle - 1, 9, [1] * 4)
    case.request(reset_cycle - 1, 1, REG_TILE_BASE0, 2)
    case.reset(reset_cycle, 5)
    case.read(reset_cycle + 2, 9, [1] * 4)
    first = reset_cycle + 5
    case.rot(first, 0, 16, random_elements(rng), random_elements(rng))
    cycle = first + 3
    cycle = case.request(cycle, 0, REG_TILE_BASE0)
    cycle = read_words(first + 16, range(8, 12), [1] * 4)
    cycle = read_words(cycle, range(16, 20), [0] * 4)

    # Reset for one cycle in mid-traffic, with a read request held across it
    base = cycle + 2
    gram_chain(case, base, columns, True, 1, 3, rng)
    gram_chain(case, base + 8, columns, False, 1, 3, rng)
    reset_cycle = base + 19
    case.request(reset_cycle - 1, 0, REG_ID)
    case.reset(reset_cycle, 1)
    first = reset_cycle + 1
    case.gram(first, 0, True, 1, 3, random_elements(rng), random_elements(rng))
    cycle = read_words(first + FULL_UPDATE_DISTANCE, [3], [1] * 4)
    cycle = read_words(cycle, [4], [0] * 4)

    # Reset for five cycles in mid-traffic, with a request acknowledged in the first reset cycle
    base = cycle + 2
    gram_chain(case, base, columns, True, 0, 6, rng)
    reset_cycle = base + 12
    case.request(reset_cycle - 2, 1, REG_BANK_MAP0, 0x0123)
    case.reset(reset_cycle, 5)
    first = reset_cycle + 5
    gram_chain(case, first, columns, True, 0, 7, rng)
    cycle = case.request(first, 0, REG_BANK_MAP0)
    cycle = read_words(first + 6 + FULL_UPDATE_DISTANCE, [6, 7], [0] * 4)
    cycle = case.request(cycle + 4, 0, REG_STATUS)

    # Fill words 0 and 64 of every bank, one bank plane at a time
    kept_words = (0, 64)
    for plane in range(4):
        case.request(cycle, 1, REG_BANK_MAP0, BANK_MAP_PLANE[plane])
        for index, offset in enumerate(kept_words):
            gram_chain(case, cycle + 1 + 8 * index, columns, True, 0, offset, rng)
        cycle += 8 * len(kept_words)
    reset_cycle = cycle + FULL_UPDATE_DISTANCE + 4

    # Reset for one and then five cycles while idle, reading every bank after each
    for count in (1, 5):
        case.reset(reset_cycle, count)
        cycle = reset_cycle + count + 2
        for plane in range(4):
            cycle = read_words(cycle, kept_words, [plane] * 4)
        reset_cycle = cycle + 8
    case.simulate(cycle + 8)
    return case


BUILDERS = [
    ("workload", build_workload),
    ("rotation", build_rotation),
    ("hazards", build_hazards),
    ("regs", build_regs),
    ("reset", build_reset),
]


def main():
    os.makedirs(CASE_DIRECTORY, exist_ok=True)
    for name, builder in BUILDERS:
        print(f"make_cases: building {name}", flush=True)
        case = builder()
        path = os.path.join(CASE_DIRECTORY, f"{name}.txt")
        count = case.write(path)
        print(f"make_cases: wrote {os.path.relpath(path)} with {count} lines over {case.end + 1} cycles", flush=True)


if __name__ == "__main__":
    main()
