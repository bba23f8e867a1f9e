import argparse
from pathlib import Path

import numpy as np

from . import rbi_fixed as fx
from .rbi_model import (
    ADDRESS_BODY_COUNT, Block, RigidType, body_writes, conjugate_momentum, frame_writes, molecule,
    quantize, site_positions, site_record, split_position_record, thermal_body, type_writes)

CASES_DIR = Path(__file__).resolve().parents[1] / "tests" / "cases"
FORCE_SPREAD = 500.0                             # kJ/mol/nm, each component of a site force


class Case:
    def __init__(self, name, seed, lanes):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.constants = fx.load_constants(overrides={"SITE_LANES": lanes} if lanes else None)
        self.lanes = self.constants["SITE_LANES"]
        self.block = Block(self.constants)
        self.state_writes = []
        self.frame_writes = []
        self.type_writes = []
        self.types = {}
        self.body_count = 0
        self.zero_force = set()
        self.set_forces = {}                         # (step, body, site): force, in place of the drawn one
        self.wrong_body = {}
        self.kinds = []
        self.sites = []
        self.positions = []
        self.measured = 0

    # LOAD

    def add_type(self, type_index, rigid, first_frame):
        constants = rigid.constants(first_frame)
        self.type_writes += type_writes(type_index, constants)
        for j, offset in enumerate(rigid.quantized_offsets()):
            self.frame_writes += frame_writes((first_frame + j) % 256, offset)
        self.types[type_index] = rigid

    def add_body(self, type_index, center, velocity, q, p, spares=(0, 0)):
        body = self.body_count
        self.state_writes += body_writes(body, q, p, center, velocity, type_index, *spares)
        self.body_count += 1
        return body

    def add_thermal(self, type_index, spares=(0, 0)):
        state = thermal_body(self.types[type_index], self.rng.uniform(0.0, 4.0, 3), self.rng)
        center, velocity, q, p = state.quantized()
        return self.add_body(type_index, center, velocity, q, p, spares)

    def random_spares(self):
        return int(self.rng.integers(1 << 32)) & ~0x1F, int(self.rng.integers(1 << 32))

    # STEPS

    def run(self, kinds):
        writes = self.state_writes + self.frame_writes + self.type_writes + [(ADDRESS_BODY_COUNT, self.body_count)]
        for address, data in writes:
            assert self.block.apb_write(address, data)
        previous = self.block.site_positions()
        for kind in kinds:
            if kind == "rebuild":
                output = self.block.rebuild_step()
            else:
                records = []
                for record in previous:
                    site, body, position = split_position_record(record)
                    force = [0, 0, 0]
                    if (len(self.kinds), body, site) in self.set_forces:
                        force = self.set_forces[len(self.kinds), body, site]
                    elif body not in self.zero_force:
                        force = [quantize(f, fx.FF) for f in self.rng.normal(size=3) * FORCE_SPREAD]
                    records.append(site_record(self.wrong_body.get((body, site), body), position, force))
                self.sites += records
                output = self.block.normal_step(records)
            self.kinds.append(kind)
            self.positions += output
            previous = output

    # FILES

    def write(self, root):
        directory = Path(root) / self.name
        directory.mkdir(parents=True, exist_ok=True)
        load = self.state_writes + self.frame_writes + self.type_writes
        state = []
        for address, _ in self.state_writes:
            data, okay = self.block.apb_read(address)
            assert okay
            state.append((address, data))
        files = {
            "load.hex": [f"{a:04x}{d:08x}" for a, d in load],
            "sites.hex": [f"{r:050x}" for r in self.sites],
            "expect_pos.hex": [f"{r:028x}" for r in self.positions],
            "expect_state.hex": [f"{a:04x}{d:08x}" for a, d in state],
        }
        kinds = sum(1 << s for s, kind in enumerate(self.kinds) if kind == "rebuild")
        config = [self.body_count, len(self.kinds), kinds, len(load), len(self.sites), len(self.positions),
                  len(state), self.block.status & 0xFFFFFF, self.lanes, self.measured]
        files["config.hex"] = [f"{word:08x}" for word in config]
        for name, lines in files.items():
            (directory / name).write_text("".join(line + "\n" for line in lines))


# CASES

def workload(lanes):
    case = Case("workload", 1, lanes)
    case.add_type(0, molecule(case.constants["MAX_SITES"]), 0)
    for _ in range(256):
        case.add_thermal(0)
    case.measured = 1
    case.run(["normal", "normal"])
    return case


def add_mixed_types(case):
    case.add_type(3, molecule(1), 200)
    case.add_type(7, molecule(2), 120)
    case.add_type(12, molecule(3), 255)
    case.add_type(31, molecule(case.constants["MAX_SITES"]), 2)
    return [3, 7, 12, 31]


def mixed(lanes):
    case = Case("mixed", 2, lanes)
    types = add_mixed_types(case)
    for body in range(40):
        case.add_thermal(types[body % 4] if body < 8 else int(case.rng.choice(types)), case.random_spares())
    case.run(["normal", "rebuild", "normal"])
    return case


def rebuild(lanes):
    case = Case("rebuild", 3, lanes)
    types = add_mixed_types(case)
    for body in range(16):
        case.add_thermal(types[body % 4], case.random_spares())
    case.run(["rebuild"])
    return case


def spinning_body(case, type_index, axis, zeta):
    """A body of random orientation turning about principal axis `axis` with the given sub-rotation angle."""
    rigid = case.types[type_index]
    step = fx.K / 2.0 ** 33 * (1.0 if axis == 1 else 0.5)
    rate = 2 * zeta / step
    q = case.rng.normal(size=4)
    q /= np.linalg.norm(q)
    momentum = np.zeros(3)
    momentum[axis - 1] = rate * rigid.moments[axis - 1]
    velocity = case.rng.normal(size=3) * 0.3
    center = case.rng.uniform(0.0, 4.0, 3)
    return case.add_body(type_index, [quantize(c, fx.FX) for c in center], [quantize(c, fx.FV) for c in velocity],
                         [quantize(c, fx.FQ) for c in q],
                         [quantize(c, fx.FP) for c in conjugate_momentum(q, momentum)])


def axes(lanes):
    case = Case("axes", 4, lanes)
    case.add_type(0, molecule(3), 0)
    case.add_type(1, molecule(case.constants["MAX_SITES"]), 3)
    for type_index in (0, 1):
        for axis in (1, 2, 3):
            for zeta in (0.03, -0.06, 0.1):
                spinning_body(case, type_index, axis, zeta)
        case.add_thermal(type_index)

    # Full step just under the limit. Its z2 has bits 5:3 = 100, a Booth digit
    # of -2 when z2 is squared, and a wrong sign there moves C by one LSB. A
    # fixed center draws no random number, so the other bodies keep their vectors.
    limit_body(case, 0, fx.ZETA_LIMIT - 873, center=(2.0, 2.0, 2.0))

    # In the full step of this thermal state, the momentum update of p3 has
    # bit 15 set in the third of the engine's five carry-save rows, and its
    # sum has bits 29:15 clear. A row bit lost there changes p3' by one LSB,
    # which none of the other cases reaches. Its force is zero.
    body = case.add_body(0, [quantize(c, fx.FX) for c in (1.0, 3.0, 2.0)], [0, 0, 0],
                         [-473038328, 73463200, -937524171, -211678604], [3932961, 12213532, 72211, -4870098])
    case.zero_force.add(body)

    # Torques whose kick products fall one LSB under a rounding half and on
    # it: a carry-save sum one LSB high moves a component of p' of the first,
    # one LSB low that of the second, and no random force reaches either edge.
    half = 1 << (fx.SHIFT_TORQUE - 1)
    torque_rounding_body(case, 0, half - 1, (3.0, 1.0, 2.0))
    torque_rounding_body(case, 0, half, (3.0, 3.0, 2.0))
    case.run(["normal", "normal"])
    assert not case.block.angle_error
    return case


def limit_body(case, type_index, target, center=None):
    """A body at rest in the lab axes spinning about axis 1 so that the full step has exactly zeta = target."""
    coefficient = fx.coefficients(case.types[type_index].constants(0).inverse_inertia)[2][1]
    estimate = (target << fx.ZETA_SHIFT) // coefficient
    for momentum in range(estimate - 3, estimate + 4):
        if fx.wrap(fx.rnd(coefficient * momentum, fx.ZETA_SHIFT), fx.WORD) == target:
            break
    else:
        raise ValueError(f"no momentum gives zeta {target}")
    if center is None:
        center = case.rng.uniform(0.0, 4.0, 3)
    center = [quantize(c, fx.FX) for c in center]
    body = case.add_body(type_index, center, [0, 0, 0], [1 << fx.FQ, 0, 0, 0], [0, momentum, 0, 0])
    case.zero_force.add(body)
    return body


def torque_rounding_body(case, type_index, residue, center):
    """A body at rest in the lab axes, pushed at one site in the first step so that one
    component of its torque, times K, is `residue` modulo 2^SHIFT_TORQUE.

    The kick rounds tau K at SHIFT_TORQUE bits, so a residue one under the half
    or at the half puts the kick on the edge of a rounding step: a sum one LSB
    high or low moves that component of p' by one LSB (q0 = 1). Its other
    steps have no force, and it draws no random number."""
    modulus = 1 << fx.SHIFT_TORQUE
    target = residue * pow(fx.K, -1, modulus) % modulus
    target -= modulus if target >= modulus // 2 else 0
    q = [1 << fx.FQ, 0, 0, 0]
    center = [quantize(c, fx.FX) for c in center]
    positions = site_positions(center, q, case.types[type_index].quantized_offsets())
    levers = [[fx.wrap(r - c, fx.LEVER_W) for r, c in zip(position, center)] for position in positions]

    # tau_c = rnd(d_a f_b - d_b f_a, CROSS_SHIFT) with (c, a, b) cyclic. The site and
    # component whose shorter lever across the axis is longest need the least force.
    def across(choice):
        s, c = choice
        return min(abs(levers[s][(c + 1) % 3]), abs(levers[s][(c + 2) % 3]))

    site, axis = max(((s, c) for s in range(len(levers)) for c in range(3)), key=across)
    if across((site, axis)) == 0:
        raise ValueError("no site has a lever across any axis")
    a, b = (axis + 1) % 3, (axis + 2) % 3
    d_a, d_b = levers[site][a], levers[site][b]
    for f_a in range(1 << fx.CROSS_SHIFT):
        estimate = ((target << fx.CROSS_SHIFT) + d_b * f_a) // d_a
        f_b = next((f for f in range(estimate - 2, estimate + 3)
                    if fx.rnd(d_a * f - d_b * f_a, fx.CROSS_SHIFT) == target), None)
        if f_b is not None:
            break
    else:
        raise ValueError(f"no force gives torque {target}")
    force = [0, 0, 0]
    force[a], force[b] = f_a, f_b
    sites = [(position, force if s == site else [0, 0, 0]) for s, position in enumerate(positions)]
    torque, _ = fx.reduce_body(center, sites)
    assert torque[axis] * fx.K % modulus == residue
    body = case.add_body(type_index, center, [0, 0, 0], q, [0, 0, 0, 0])
    case.zero_force.add(body)
    case.set_forces[0, body, site] = force
    return body


def angle(lanes):
    case = Case("angle", 5, lanes)
    case.add_type(0, molecule(3), 0)
    for _ in range(4):
        case.add_thermal(0)
    limit_body(case, 0, fx.ZETA_LIMIT)
    first = limit_body(case, 0, fx.ZETA_LIMIT + 1)
    limit_body(case, 0, -fx.ZETA_LIMIT)
    for _ in range(2):
        case.add_thermal(0)
    limit_body(case, 0, -fx.ZETA_LIMIT - 1)
    for _ in range(2):
        case.add_thermal(0)
    case.run(["normal"])
    assert case.block.angle_error_body == first
    return case


def trihydrogen():
    """H3+, a 0.0874 nm equilateral triangle, light enough for angles near 2 in the momentum range."""
    side = 0.0874
    positions = [[0, 0, 0], [side, 0, 0], [side / 2, side * np.sqrt(3) / 2, 0]]
    return RigidType.from_sites("trihydrogen cation", [1.008] * 3, positions)


def axis_3_body(case, type_index, target):
    """A body at rest in the lab axes spinning about axis 3 so that its half steps have zeta = target."""
    coefficient = fx.coefficients(case.types[type_index].constants(0).inverse_inertia)[0][1]
    estimate = (target << fx.ZETA_SHIFT) // coefficient
    for momentum in range(estimate - 3, estimate + 4):
        if fx.wrap(fx.rnd(coefficient * momentum, fx.ZETA_SHIFT), fx.WORD) == target:
            break
    else:
        raise ValueError(f"no momentum gives zeta {target}")
    center = [quantize(c, fx.FX) for c in case.rng.uniform(0.0, 4.0, 3)]
    body = case.add_body(type_index, center, [0, 0, 0], [1 << fx.FQ, 0, 0, 0], [0, 0, 0, momentum])
    case.zero_force.add(body)
    return body


def spin(lanes):
    case = Case("spin", 7, lanes)
    case.add_type(0, trihydrogen(), 0)
    for _ in range(2):
        case.add_thermal(0)
    first = spinning_body(case, 0, 3, 1.75)
    spinning_body(case, 0, 3, -1.85)
    spinning_body(case, 0, 2, 1.9)
    axis_3_body(case, 0, -(1 << (fx.WORD - 1)))
    axis_3_body(case, 0, (1 << (fx.WORD - 1)) - 1)
    case.run(["normal"])
    assert case.block.angle_error_body == first
    return case


def order(lanes):
    case = Case("order", 6, lanes)
    types = add_mixed_types(case)
    for body in range(10):
        case.add_thermal(types[body % 4])
    case.wrong_body = {(3, 1): 4, (7, 0): 2}
    case.run(["normal"])
    assert case.block.site_error_body == 3
    return case


def spacing(lanes):
    case = Case("spacing", 8, lanes)
    case.add_type(0, molecule(4), 0)
    case.add_type(1, molecule(case.constants["MAX_SITES"]), 4)
    case.add_thermal(0)
    for _ in range(15):
        case.add_thermal(1)
    case.run(["normal", "normal"])
    return case


CASES = (workload, mixed, rebuild, axes, angle, order, spin, spacing)

README = """\
Test vectors of the block, generated by `python3 -m model.make_cases` in the
repository root from the Python model and the constants of rtl/rbi_pkg.sv.
Do not edit them by hand; change the model or the generator and run it again.

They were made for SITE_LANES = {lanes}. Every case directory holds config.hex,
load.hex, sites.hex, expect_pos.hex and expect_state.hex. Site forces are
random, {spread:.0f} kJ/mol/nm a component, and the site positions in the records
of a step are those that the block sent in the step before (for the first step,
those of the loaded state). Bodies start at 300 K with random orientations.

{table}
"""

DESCRIPTIONS = {
    "workload": "256 bodies of one type with {max_sites} sites ({molecule}), two normal steps; "
                "cycles_per_body is measured",
    "mixed": "40 bodies of 1, 2, 3 and {max_sites} sites (types 3, 7, 12, 31); normal, rebuild, normal; "
             "site frames wrap past entry 255; spare bits set in word 3",
    "rebuild": "16 bodies of the mixed types; one rebuild step after the load, no site records",
    "axes": "18 bodies spinning about principal axes 1, 2 and 3 (sub-rotation angles 0.03 to 0.1), "
            "2 thermal bodies, 1 at rest in the lab axes with a full-step zeta of 2^27 - 873, "
            "1 water body with no force whose full-step update of p3 rounds across a carry-save row's bit 15, "
            "and 2 water bodies at rest in the lab axes, pushed at one site in the first step, whose torque "
            "about one lab axis times the time-step constant falls one LSB under a rounding half and on it; "
            "two normal steps",
    "angle": "12 water bodies; full-step zeta of exactly 2^27 and -2^27 (no error) and 2^27 + 1 "
             "(body 5) and -2^27 - 1 (body 9); ANGLE_ERR_BODY = 5",
    "order": "10 bodies; body 3 site 1 carries body 4 and body 7 site 0 carries body 2; "
             "SITE_ERR_BODY = 3",
    "spin": "7 trihydrogen cations (H3+); 2 thermal, 3 spinning about axes 3 and 2 with half-step zeta "
            "of 1.75, -1.85 and 1.9, and 2 at rest in the lab axes with zeta of exactly -2 and 2 - 2^-30 "
            "about axis 3; ANGLE_ERR_BODY = 2",
    "spacing": "16 bodies, body 0 of type 0 with 4 sites ({water}) and bodies 1 to 15 of type 1 with "
               "{max_sites} sites ({molecule}); two normal steps; first position records of consecutive bodies "
               "are timed",
}


def write_cases(root=CASES_DIR, lanes=None, names=None):
    root = Path(root)
    root.mkdir(parents=True, exist_ok=True)
    made = [make(lanes) for make in CASES if names is None or make.__name__ in names]
    for case in made:
        case.write(root)
    constants = fx.load_constants(overrides={"SITE_LANES": lanes} if lanes else None)
    max_sites = constants["MAX_SITES"]
    rows = []
    for make in CASES:
        text = DESCRIPTIONS[make.__name__].format(max_sites=max_sites, molecule=molecule(max_sites).name,
                                                  water=molecule(4).name)
        rows.append(f"{make.__name__:<10} {text}")
    (root / "README").write_text(README.format(lanes=constants["SITE_LANES"], spread=FORCE_SPREAD,
                                               table="\n".join(rows)))
    return made


def main():
    parser = argparse.ArgumentParser(description="Write the test vectors of the block.")
    parser.add_argument("--out", default=str(CASES_DIR), help="output directory")
    parser.add_argument("--lanes", type=int, help="SITE_LANES, instead of the value in rbi_pkg")
    parser.add_argument("--case", action="append", choices=[make.__name__ for make in CASES],
                        help="write only this vector set (repeatable); the README lists every set")
    arguments = parser.parse_args()
    for case in write_cases(arguments.out, arguments.lanes, arguments.case):
        print(f"{case.name}: {case.body_count} bodies, {len(case.sites)} site records, "
              f"{len(case.positions)} position records, STATUS {case.block.status:06x}")


if __name__ == "__main__":
    main()
