import importlib
import inspect
import pathlib
import shutil
import subprocess
import sys
import tempfile

import numpy as np
import pytest

import model
from model import search, sheet, synth, tbvec

RELEASE = "f7bffcd"
REPOSITORY = pathlib.Path(__file__).resolve().parents[2]
SCENE_MODULES = ["test_search", "test_sheet", "test_curvature"]
# The full-size scenarios run on 320 x 256 frames
RELEASE_SCENARIOS = [("short", None), ("r3", None), ("r10", None), ("r10_short", None), ("edge", None),
                     ("bad_pairs", None), ("rebuilt", None), ("silent", None), ("full", (320, 256)),
                     ("rate_even", (320, 256)), ("rate_one_sided", (320, 256))]
SHEET_CASES = ["full.json", "out_of_reach.json"]


# MODEL PACKAGES

def git(*args):
    return subprocess.run(["git", "-C", str(REPOSITORY), *args], capture_output=True, text=True)


def import_package(directory, name):
    sys.path.insert(0, str(directory))
    try:
        package = importlib.import_module(name)
        for module in ("engine", "link", "pyramid", "sdram", "search", "sheet", "synth", "select", "accuracy",
                       "tbvec"):
            setattr(package, module, importlib.import_module(f"{name}.{module}"))
    finally:
        sys.path.remove(str(directory))
    return package


def release_package(directory):
    """model/*.py of the release commit, taken from git, as package model_f7bffcd."""
    found = git("merge-base", "--is-ancestor", RELEASE, "HEAD")
    if found.returncode != 0:
        pytest.fail(f"commit {RELEASE} is not in the history of {REPOSITORY} "
                    f"(git merge-base: {found.stderr.strip() or found.returncode}), so the 1.0 model cannot be read")
    listing = git("ls-tree", "--name-only", f"{RELEASE}:model")
    names = [name for name in listing.stdout.split() if name.endswith(".py")]
    assert listing.returncode == 0 and "search.py" in names, listing.stderr
    package = directory / "model_f7bffcd"
    package.mkdir()
    for name in names:
        text = git("show", f"{RELEASE}:model/{name}")
        assert text.returncode == 0, text.stderr
        (package / name).write_text(text.stdout)
    return import_package(directory, "model_f7bffcd")


def copy_of_current(directory, name):
    package = directory / name
    package.mkdir()
    for path in pathlib.Path(model.__file__).parent.glob("*.py"):
        shutil.copy(path, package / path.name)
    return import_package(directory, name)


@pytest.fixture(scope="module")
def release(tmp_path_factory):
    return release_package(tmp_path_factory.mktemp("release"))


# SNAPSHOTS AND REPLAY

def memory_words(memory):
    return {index: words.copy() for index, words in memory.slots.items()}


def channel(package, words):
    memory = package.sdram.ChannelMemory()
    memory.slots = {index: slot.copy() for index, slot in words.items()}
    return memory


def without_curve(memories, descriptors):
    """The 1.0 view: word 11 of every descriptor cleared."""
    for memory in memories:
        for address in descriptors:
            memory.write_word(address + 11, 0)
    return memories


def table_descriptors(memory, buffers=(0, 1)):
    found = set()
    for buffer in buffers:
        for job in search.read_job_table(memory, buffer):
            if isinstance(job, search.SearchJob) and search.POINTS_BASE <= job.descriptor <= search.POINTS_END - 12:
                found.add(job.descriptor)
    return found


class Recorder:
    """Inputs of every outermost run_search, run_region and run_sheet call of the model under test."""

    def __init__(self, monkeypatch):
        self.calls = []
        self.depth = 0
        for owner, name in ((search, "run_search"), (search, "run_region"), (sheet, "run_sheet")):
            monkeypatch.setattr(owner, name, self.wrap(name, getattr(owner, name)))

    def wrap(self, name, function):
        signature = inspect.signature(function)

        def recorded(*args, **kwargs):
            if self.depth:
                return function(*args, **kwargs)
            bound = signature.bind(*args, **kwargs)
            bound.apply_defaults()
            inputs = self.snapshot(name, dict(bound.arguments))
            self.depth += 1
            try:
                return function(*args, **kwargs)
            finally:
                self.depth -= 1
                self.calls.append((name, inputs))
        return recorded

    @staticmethod
    def snapshot(name, arguments):
        if name == "run_sheet":
            halves = [(None if half.records is None else
                       [(r.frame, r.line, r.verdict, r.pixels, r.flags, r.offset) for r in half.records], half.state)
                      for half in arguments["halves"]]
            memories = [memory_words(memory) for memory in arguments["memories"]]
            return dict(arguments, halves=halves, memories=memories)
        source = arguments["source"]
        assert isinstance(source, search.MemorySource), f"{name} called with a {type(source).__name__}"
        bad = {key: np.array(lines) for key, lines in source.bad.items()}
        return dict(job=arguments["job"].words(), memories=[memory_words(m) for m in source.memories],
                    slot=source.slot, width=source.width, height=source.height, bad=bad)


def replay(package, name, inputs, flat):
    """Records of one recorded call run on a model package. flat clears word 11 first."""
    memories = [channel(package, words) for words in inputs["memories"]]
    if name == "run_sheet":
        slot = inputs["sheet"] & 1 if inputs["slot"] is None else inputs["slot"]
        buffer = inputs["sheet"] & 1 if inputs["job_buffer"] is None else inputs["job_buffer"]
        if flat:
            without_curve(memories, table_descriptors(memories[0], (buffer,)))
        halves = [package.sheet.HalfInput(None if records is None else [package.link.LineRecord(*r) for r in records],
                                          state) for records, state in inputs["halves"]]
        output = package.sheet.run_sheet(inputs["sheet"], halves, memories, inputs["width"], inputs["height"],
                                         buffer, slot, inputs["ring"])
        return output.records()
    job = package.search.decode_job(inputs["job"])
    if flat and name == "run_search" and search.POINTS_BASE <= job.descriptor <= search.POINTS_END - 12:
        without_curve(memories, [job.descriptor])
    source = package.search.MemorySource(memories, inputs["slot"], inputs["width"], inputs["height"], inputs["bad"])
    return [getattr(package.search, name)(job, source).words()]


# SCENES OF THE PYTHON TESTS

def parameter_sets(function):
    cases = [{}]
    for mark in reversed([m for m in getattr(function, "pytestmark", []) if m.name == "parametrize"]):
        names = mark.args[0]
        names = [n.strip() for n in names.split(",")] if isinstance(names, str) else list(names)
        combined = []
        for values in mark.args[1]:
            if hasattr(values, "values") and hasattr(values, "marks"):
                values = values.values
            elif len(names) == 1:
                values = (values,)
            combined += [{**case, **dict(zip(names, values))} for case in cases]
        cases = combined
    return cases


def record_scenes():
    """Run every test of the scene modules with the model under test and record its calls.

    Returns the calls and the tests that failed on the way.
    """
    monkeypatch = pytest.MonkeyPatch()
    recorder = Recorder(monkeypatch)
    failed = []
    try:
        for module_name in SCENE_MODULES:
            module = importlib.import_module(module_name)
            for name, function in sorted(vars(module).items()):
                if not name.startswith("test_") or not callable(function):
                    continue
                for case in parameter_sets(function):
                    inner = pytest.MonkeyPatch()
                    arguments = dict(case)
                    parameters = inspect.signature(function).parameters
                    with tempfile.TemporaryDirectory() as directory:
                        if "monkeypatch" in parameters:
                            arguments["monkeypatch"] = inner
                        if "tmp_path" in parameters:
                            arguments["tmp_path"] = pathlib.Path(directory)
                        try:
                            function(**arguments)
                        except Exception as error:  # noqa: BLE001
                            failed.append(f"{module_name}.{name}{case}: {type(error).__name__} {error}")
                        finally:
                            inner.undo()
    finally:
        monkeypatch.undo()
    return recorder.calls, failed


def compare(release, current, calls):
    differences = []
    for index, (name, inputs) in enumerate(calls):
        old = replay(release, name, inputs, flat=False)
        new = replay(current, name, inputs, flat=True)
        if old != new:
            differences.append(f"call {index} ({name})")
    return differences


def test_release_model_is_read_from_git(release):
    assert pathlib.Path(release.__file__).parent.name == "model_f7bffcd"
    assert not hasattr(release.search, "CURVED") and hasattr(search, "CURVED")


def test_every_python_test_scene_gives_the_release_records_with_k_zero(release):
    calls, failed = record_scenes()
    kinds = {name: sum(1 for call in calls if call[0] == name) for name in ("run_search", "run_region", "run_sheet")}
    assert kinds["run_search"] >= 30 and kinds["run_region"] >= 4 and kinds["run_sheet"] >= 5, kinds
    assert compare(release, model, calls) == []
    assert failed == []


def test_planted_term_at_k_zero_is_found(release, tmp_path):
    planted = copy_of_current(tmp_path, "model_planted")
    term = planted.engine.curve_term
    planted.engine.curve_term = lambda tx, curve, level: term(tx, curve, level) + (np.asarray(tx) << 8)
    differences = compare(release, planted, record_scenes()[0])
    assert len(differences) >= 10


# TOP-LEVEL SCENARIOS

def scenario_inputs(package, scenario):
    """Host words and camera streams of a scenario, encoded once by the package that built it."""
    sheets = []
    for plan in scenario.sheets:
        streams = []
        for camera in (0, 1):
            if plan.silent:
                streams.append(None)
                continue
            stream = package.link.encode_frame(plan.frames[camera], plan.number + 1, faults=plan.faults[camera])
            if plan.edits[camera] is not None:
                stream = plan.edits[camera](stream)
            streams.append(stream)
        sheets.append((plan.number, streams))
    return dict(width=scenario.width, height=scenario.height, host=memory_words(scenario.host), sheets=sheets)


def scenario_records(package, inputs, flat):
    memories = [channel(package, inputs["host"]) for _ in (0, 1)]
    if flat:
        without_curve(memories, table_descriptors(memories[0]))
    out = []
    for number, streams in inputs["sheets"]:
        halves = [package.sheet.HalfInput(None, package.sheet.HALF_NO_FRAME) if stream is None
                  else package.sheet.HalfInput.from_stream(stream, inputs["width"]) for stream in streams]
        out.append(package.sheet.run_sheet(number, halves, memories, inputs["width"], inputs["height"]).records())
    return out


@pytest.mark.parametrize("name, size", RELEASE_SCENARIOS)
def test_release_test_vectors_give_the_release_records_with_k_zero(release, name, size, monkeypatch):
    monkeypatch.chdir(REPOSITORY)
    inputs = scenario_inputs(release, release.tbvec.make(name, *(size or ())))
    old = scenario_records(release, inputs, flat=False)
    assert sum(len(records) for records in old) >= 2
    assert scenario_records(model, inputs, flat=True) == old
    assert scenario_records(model, inputs, flat=False) == old


@pytest.mark.parametrize("name, size", RELEASE_SCENARIOS)
def test_present_scenarios_give_the_release_records_with_word_11_cleared(release, name, size, monkeypatch):
    monkeypatch.chdir(REPOSITORY)
    inputs = scenario_inputs(model, tbvec.make(name, *(size or ())))
    assert scenario_records(model, inputs, flat=True) == scenario_records(release, inputs, flat=False)


# SHEET SETTINGS OF TESTS/CASES

@pytest.mark.parametrize("case", SHEET_CASES)
def test_first_accuracy_sheet_of_each_case_gives_the_release_records(release, case):
    settings = release.synth.SheetSettings.load(REPOSITORY / "tests" / "cases" / "sheets" / case)
    setup = release.accuracy.build_setup(settings, 1)
    frames = [release.synth.render(settings, 0, half) for half in (0, 1)]
    host = [memory_words(memory) for memory in setup.memories]
    outputs = {}
    for package in (release, model):
        memories = [channel(package, words) for words in host]
        halves = [package.sheet.HalfInput.from_image(frame) for frame in frames]
        outputs[package] = package.sheet.run_sheet(0, halves, memories, settings.width, settings.height).records()
    assert len(outputs[release]) == len(setup.points) + len(setup.regions) + 1
    assert outputs[model] == outputs[release]


def test_flat_settings_render_the_release_sheets(release):
    settings = synth.SheetSettings.load(REPOSITORY / "tests" / "cases" / "sheets" / "full.json")
    old = release.synth.SheetSettings.load(REPOSITORY / "tests" / "cases" / "sheets" / "full.json")
    window = (0, 0, 336, 420)
    for sheet_number in (None, 3):
        for half in (0, 1):
            assert np.array_equal(synth.render(settings, sheet_number, half, window),
                                  release.synth.render(old, sheet_number, half, window))
