import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = Path(os.environ.get("BUILD_DIR", ROOT / "build"))
CHECKS = BUILD / "checks"
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
# the run-time copy of the platform that the layouts were made with, else the stock one
PLATFORM = BUILD / "platform" / "ihp-sg13g2"
if not PLATFORM.is_dir():
    PLATFORM = FLOW_HOME / "platforms" / "ihp-sg13g2"
OPENROAD = os.environ.get("CHECK_OPENROAD", "openroad")
STA = os.environ.get("CHECK_STA", "sta")

# level names, a derivative's where the flow gives them
POINT = os.environ.get("POINT_DESIGN") or "ddm_point"
TOP = os.environ.get("TOP_DESIGN") or "ddm_top"
RELEASED = (POINT, TOP) == ("ddm_point", "ddm_top")

PARTITIONS = ["u_point0", "u_point1", "u_point2", "u_point3"]
SRAMS = {
    POINT: ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"],
    TOP: ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"],
}
SRAM_MODELS = ["RM_IHPSG13_1P_core_behavioral_bm_bist", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal",
               "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist",
               "RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"]
STD_CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
SRAM_CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m55C"}


class CheckError(Exception):
    pass


class Results:
    def __init__(self, check):
        self.check = check
        self.failures = 0
        self.items = 0

    def item(self, name, value, limit, passed, note=""):
        self.items += 1
        if not passed:
            self.failures += 1
        line = f"{self.check} {name:<46} {value:>12}  {limit:<14} {'pass' if passed else 'FAIL'}"
        print(line + (f"  {note}" if note else ""), flush=True)

    def finish(self):
        if self.items == 0:
            print(f"{self.check}: FAIL, nothing was measured")
            sys.exit(1)
        verdict = "FAIL" if self.failures else "PASS"
        print(f"{self.check}: {verdict}, {self.failures} of {self.items} items failed")
        sys.exit(1 if self.failures else 0)


def stop(check, message):
    print(f"{check}: FAIL, {message}")
    sys.exit(1)


def need(*paths):
    for path in paths:
        if not Path(path).is_file() or Path(path).stat().st_size == 0:
            raise CheckError(f"{path} is missing or empty")


def std_lib(corner):
    return KIT / "sg13g2_stdcell" / "lib" / f"sg13g2_stdcell_{STD_CORNERS[corner]}.lib"


def sram_libs(corner, levels=(POINT, TOP)):
    names = [name for level in levels for name in SRAMS[level]]
    return [KIT / "sg13g2_sram" / "lib" / f"{name}_{SRAM_CORNERS[corner]}.lib" for name in names]


def lefs(level, views):
    paths = [PLATFORM / "lef" / "sg13g2_tech.lef", PLATFORM / "lef" / "sg13g2_stdcell.lef"]
    paths += [PLATFORM / "lef" / f"{name}.lef" for name in SRAMS[level]]
    if level == TOP:
        paths.append(Path(views) / f"{POINT}.lef")
    return paths


def rtl_sources(design_file, replaced=None):
    """The kit's SRAM models, the clock gate's cell model and a top's design files, for a four-state run."""
    design = json.loads((ROOT / design_file).read_text())
    if design.get("top") != TOP:
        raise CheckError(f"{design_file} describes {design.get('top')}, not {TOP}")
    replaced = replaced or {}
    unknown = set(replaced) - set(design["files"])
    if unknown:
        raise CheckError(f"{', '.join(sorted(unknown))} is not a design file")
    sources = [KIT / "sg13g2_sram" / "verilog" / f"{name}.v" for name in SRAM_MODELS]
    sources.append(ROOT / "scripts" / "cells" / "sg13g2_slgcp_1.v")
    sources += [Path(replaced[path]).resolve() if path in replaced else ROOT / path for path in design["files"]]
    return sources


def newer(target, sources):
    target = Path(target)
    return target.is_file() and all(target.stat().st_mtime >= Path(source).stat().st_mtime for source in sources)


def run(command, log, timeout, env=None, cwd=None):
    """Run a tool with its output in a log; a crash or a time-out is a CheckError."""
    Path(log).parent.mkdir(parents=True, exist_ok=True)
    merged = dict(os.environ, **(env or {}))
    with open(log, "w") as out:
        try:
            process = subprocess.run([str(word) for word in command], stdout=out, stderr=subprocess.STDOUT,
                                     env=merged, cwd=cwd, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{Path(command[0]).name} ran past {timeout} s, see {log}")
        except FileNotFoundError:
            raise CheckError(f"{command[0]} is not installed")
    return process.returncode


class Stage:
    """Where one stage of both levels keeps its layouts, netlists and parasitics."""

    def __init__(self, name):
        if name not in ("final", "placed"):
            raise CheckError(f"stage {name} is neither final nor placed")
        self.name = name

        # CHECK_INPUTS points at a copy of the build folder's level outputs
        inputs = Path(os.environ.get("CHECK_INPUTS", BUILD))
        self.work = CHECKS / (name if inputs == BUILD else f"{name}-{inputs.name}")
        # a derivative's outputs stand beside the released design's
        if not RELEASED:
            self.work = self.work.with_name(f"{self.work.name}-{TOP}")
        # CHECK_WORK keeps the outputs of a run on a bad input apart
        if os.environ.get("CHECK_WORK"):
            self.work = Path(os.environ["CHECK_WORK"]).resolve()
        self.inputs = inputs
        if name == "final":
            self.layout = {level: inputs / level / "final" / "6_final.def" for level in SRAMS}
            self.views = inputs / POINT / "final"
        else:
            self.layout = {level: inputs / level / "place" / "3_place.def" for level in SRAMS}
            # the views that the top was placed with, the routed partition's once they exist
            self.views = inputs / POINT / "final"
            if not (self.views / f"{POINT}.lef").is_file():
                self.views = inputs / POINT / "abstract"

    def view_lib(self, corner):
        return self.views / f"{POINT}_{corner}.lib"

    def lefs(self, level):
        return lefs(level, self.views)

    def netlist(self, level):
        if self.name == "final":
            path = self.inputs / level / "final" / "6_final.v"
            need(path)
            return path
        return self.estimate(level)[0]

    def parasitics(self, level, corner):
        """The level's SPEF for a corner: the flow's own, else extracted here from the routed DEF."""
        if self.name == "placed":
            return self.estimate(level)[1]
        final = self.inputs / level / "final"
        for path in (final / f"6_final_{corner}.spef", final / f"6_final.{corner}.spef", final / "6_final.spef"):
            if path.is_file() and path.stat().st_size > 0:
                return path
        return self.extract(level)

    def estimate(self, level):
        layout = self.layout[level]
        need(layout, *self.lefs(level))
        out = self.work / level
        netlist, spef = out / f"{level}.v", out / f"{level}.spef"
        if not (newer(netlist, [layout]) and newer(spef, [layout])):
            libs = [std_lib("slow")] + sram_libs("slow", [level])
            if level == TOP:
                libs.append(self.view_lib("slow"))
            need(*libs)
            env = {"CHECK_LEFS": " ".join(map(str, self.lefs(level))), "CHECK_LIBS": " ".join(map(str, libs)),
                   "CHECK_DEF": str(layout), "CHECK_SPEF": str(spef), "CHECK_NETLIST": str(netlist),
                   "PLATFORM_DIR": str(PLATFORM)}
            status = run([OPENROAD, "-no_init", "-exit", ROOT / "scripts" / "estimate_parasitics.tcl"],
                         out / "estimate.log", 900, env)
            if status != 0 or not netlist.is_file() or not spef.is_file():
                raise CheckError(f"estimating the parasitics of {layout} failed, see {out / 'estimate.log'}")
        return netlist, spef

    def extract(self, level):
        layout = self.layout[level]
        rules = PLATFORM / "rcx_patterns.rules"
        need(layout, rules, *self.lefs(level))
        out = self.work / level
        spef = out / f"{level}.spef"
        if not newer(spef, [layout]):
            env = {"CHECK_LEFS": " ".join(map(str, self.lefs(level))), "CHECK_DEF": str(layout),
                   "CHECK_SPEF": str(spef), "CHECK_RULES": str(rules)}
            status = run([OPENROAD, "-no_init", "-exit", ROOT / "scripts" / "extract_parasitics.tcl"],
                         out / "extract.log", 1800, env)
            if status != 0 or not spef.is_file():
                raise CheckError(f"extracting the parasitics of {layout} failed, see {out / 'extract.log'}")
        return spef

    def flat_parasitics(self, corner):
        """The top's SPEF with every crossing net whole, and the partition's own nets for read_spef -path."""
        top, point = self.parasitics(TOP, corner), self.parasitics(POINT, corner)
        shared = corner not in top.name and corner not in point.name
        name = "flat" if shared else f"flat_{corner}"
        out = {TOP: self.work / f"{name}_top.spef", POINT: self.work / f"{name}_point.spef"}
        log = self.work / f"{name}.log"
        script = ROOT / "scripts" / "stitch_spef.py"
        if not all(newer(path, [top, point, script]) for path in out.values()):
            status = run([sys.executable, script, "--top", top, "--partition", point, "--instances", *PARTITIONS,
                          "--out-top", out[TOP], "--out-partition", out[POINT]], log, 900)
            if status != 0:
                for path in out.values():
                    path.unlink(missing_ok=True)
                raise CheckError(f"joining {top} and {point} failed, see {log}")
        return out

    def parasitics_note(self):
        if self.name == "placed":
            return "placed databases, parasitics estimated from placement, clock tree not built"
        return "routed databases, extracted parasitics"


def physical_cells(layout):
    """Instances of antenna, fill and decap cells in a DEF, which the flow's netlists leave out."""
    names = set()
    pattern = re.compile(r"^\s*-\s+(\S+)\s+sg13g2_(antenna|fill|decap)")
    with open(layout) as text:
        for line in text:
            found = pattern.match(line)
            if found:
                names.add(found.group(1).replace("\\", ""))
            elif line.startswith("END COMPONENTS"):
                break
    return names


def spef_warnings(log, stage, point_spef):
    """Parasitic pins and nodes that the session dropped: (of omitted cells, of anything else).

    A name under a copy's path is the partition's. The partition's own SPEF is
    read once under each copy's path, and its warnings may leave that path out,
    so their names are the partition's too. Names of the partition are held
    against its own cells, without the path, and the others against the top's."""
    omitted = {level: physical_cells(stage.layout[level]) for level in (TOP, POINT)}
    point_spef = Path(point_spef).resolve()
    copy_path = re.compile(r"^(?:%s)/" % "|".join(PARTITIONS))
    dropped, unknown = set(), set()
    for path, name in re.findall(r"^Warning \d+: (\S+\.spef) line \d+, (?:instance|net|pin) (\S+) not found",
                                 log.read_text(), re.M):
        name = name.split(":")[0].replace("\\", "")
        if copy_path.match(name) or Path(path).resolve() == point_spef:
            level, name = POINT, copy_path.sub("", name)
        else:
            level = TOP
        shown = name if level == TOP else f"{POINT}:{name}"
        (dropped if name in omitted[level] else unknown).add(shown)
    return dropped, unknown


def flat_session(script, corner, netlists, spef, env, log, stage, timeout=3600):
    """An STA session on both levels at one corner; returns the RESULT lines it printed."""
    libs = [std_lib(corner)] + sram_libs(corner)
    need(*libs)
    env = dict(env, CHECK_LIBS=" ".join(map(str, libs)), CHECK_TOP=TOP, CHECK_POINT_NETLIST=str(netlists[POINT]),
               CHECK_TOP_NETLIST=str(netlists[TOP]), CHECK_TOP_SPEF=str(spef[TOP]),
               CHECK_POINT_SPEF=str(spef[POINT]))
    status = run([STA, "-no_init", "-exit", ROOT / "scripts" / script], log, timeout, env)
    items = []
    for line in Path(log).read_text().splitlines():
        if line.startswith("RESULT "):
            name, value, limit, passed = line[7:].split("|")
            items.append((name, value, limit, passed == "1"))
    if status != 0 or not items:
        raise CheckError(f"the {corner} session stopped (exit {status}), see {log}")

    # the flow's netlists leave antenna diodes out, so their parasitic pins are dropped
    dropped, unknown = spef_warnings(log, stage, spef[POINT])
    items.insert(0, ("parasitic pins of cells not in the netlists", str(len(dropped)), "info", True))
    items.insert(1, ("parasitic pins or nodes not found otherwise", str(len(unknown)), "0", not unknown,
                     ", ".join(sorted(unknown)[:3])))
    return items
