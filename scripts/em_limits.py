"""Electromigration limits of the kit, derated to the block's end of life (Specification, Electromigration)."""

import math
import os
import re

# reference conditions
# The kit's figures are the average current for less than 0.01% failures in 11 years at 105 C
# (SG13G2 Process Specification, Rev. 1.2, section 2.15 and note A.v).
REFERENCE_YEARS = 11.0
REFERENCE_CELSIUS = 105.0

# mission
MISSION_YEARS = 15.0
MISSION_CELSIUS = 125.0

# Black's law
# The kit gives neither. Both are the project's assumptions: n = 2 is Black's current exponent, and
# 0.9 eV lies above the largest activation energy that Black reports for aluminium lines (0.84 eV),
# so the derating is the stronger one.
CURRENT_EXPONENT = 2.0
ACTIVATION_EV = 0.9
BOLTZMANN_EV = 8.617333e-5

# cut figures are per cut (unit "mA/Via" in section 2.15 of the process specification), not per um2
CUT_UNIT = "mA per cut"

METAL_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
CUT_LAYERS = ("Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2")


def derating():
    kelvin_reference = REFERENCE_CELSIUS + 273.15
    kelvin_mission = MISSION_CELSIUS + 273.15
    lifetime = (REFERENCE_YEARS / MISSION_YEARS) ** (1.0 / CURRENT_EXPONENT)
    temperature = math.exp(ACTIVATION_EV / (CURRENT_EXPONENT * BOLTZMANN_EV)
                           * (1.0 / kelvin_mission - 1.0 / kelvin_reference))
    return lifetime * temperature


def technology_lef():
    candidates = []
    if os.environ.get("TECH_LEF"):
        candidates.append(os.environ["TECH_LEF"])
    if os.environ.get("FLOW_HOME"):
        candidates.append(os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"))
    if os.environ.get("PDK_ROOT"):
        candidates.append(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"))
    for path in candidates:
        if os.path.isfile(path):
            return path
    raise SystemExit("em: no technology LEF found (TECH_LEF, FLOW_HOME or PDK_ROOT)")


def read_densities(path=None):
    """DCCURRENTDENSITY AVERAGE of every layer: mA per um of width on a metal, mA per cut on a cut layer."""
    path = path or technology_lef()
    densities = {}
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) >= 2:
                layer = words[1]
            elif words[0] == "END" and len(words) >= 2 and words[1] == layer:
                layer = None
            elif words[0] == "DCCURRENTDENSITY" and layer:
                match = re.match(r"DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;", line.strip())
                if not match:
                    raise SystemExit(f"em: unparsed line in {path}: {line.strip()}")
                densities[layer] = float(match.group(1))
    missing = [name for name in METAL_LAYERS + CUT_LAYERS if name not in densities]
    if missing:
        raise SystemExit(f"em: {path} gives no DC current density for {' '.join(missing)}")
    return densities


class InputError(Exception):
    pass


def shown_path(path):
    """A file's name in a report: under build when it lies in the folder that the working folder's build
    link points to, relative to the working folder when it lies in it, otherwise in full."""
    here = os.getcwd()
    full = os.path.abspath(path)
    resolved = os.path.join(os.path.realpath(os.path.dirname(full)), os.path.basename(full))
    folders = []
    build = os.path.join(here, "build")
    if os.path.islink(build):
        folders.append((os.path.realpath(build), "build"))
    folders.append((os.path.realpath(here), ""))
    for folder, prefix in folders:
        relative = os.path.relpath(resolved, folder)
        if relative != os.pardir and not relative.startswith(os.pardir + os.sep):
            return os.path.normpath(os.path.join(prefix, relative))
    return full


def read_scale(path, keys):
    """Key-value lines of the sustained window's scale file, with every key of keys present."""
    if not os.path.isfile(path):
        raise InputError(f"no scale file {path}")
    values = {}
    with open(path) as handle:
        for count, line in enumerate(handle, start=1):
            words = line.split()
            if not words:
                continue
            if len(words) != 2:
                raise InputError(f"{path}:{count}: line not parsed: {line.strip()}")
            values[words[0]] = words[1]
    for key in keys:
        if key not in values:
            raise InputError(f"{path}: no {key}")
    return values


class Limits:
    def __init__(self, path=None):
        self.densities = read_densities(path)
        self.derating = derating()

    def wire_ma(self, layer, width_um):
        """Derated average current of a wire, in mA."""
        if layer not in METAL_LAYERS:
            raise SystemExit(f"em: {layer} is not a metal layer")
        if width_um <= 0:
            raise SystemExit(f"em: wire of width {width_um} on {layer}")
        return self.densities[layer] * width_um * self.derating

    def cuts_ma(self, layer, cuts):
        """Derated average current of a via of the given number of cuts, in mA."""
        if layer not in CUT_LAYERS:
            raise SystemExit(f"em: {layer} is not a cut layer")
        if cuts < 1:
            raise SystemExit(f"em: via on {layer} with {cuts} cuts")
        return self.densities[layer] * cuts * self.derating

    def summary(self):
        lines = [f"derating {self.derating:.4f} ({MISSION_YEARS:g} years at {MISSION_CELSIUS:g} C against "
                 f"{REFERENCE_YEARS:g} years at {REFERENCE_CELSIUS:g} C, n = {CURRENT_EXPONENT:g}, "
                 f"Ea = {ACTIVATION_EV:g} eV)"]
        for name in METAL_LAYERS:
            lines.append(f"{name} {self.densities[name]:g} mA/um, derated {self.densities[name] * self.derating:.4f} mA/um")
        for name in CUT_LAYERS:
            lines.append(f"{name} {self.densities[name]:g} {CUT_UNIT}, derated "
                         f"{self.densities[name] * self.derating:.4f} {CUT_UNIT}")
        return "\n".join(lines)


if __name__ == "__main__":
    print(Limits().summary())
