import importlib.util
import os
import pathlib
import sys

# `python -m pytest` puts the current folder first on the path, which would
# hide a model copy named in PYTHONPATH. Put those entries ahead of it, so a
# patched copy is the one tested, and fall back to the repository's model.
REPOSITORY = pathlib.Path(__file__).resolve().parents[2]
for entry in reversed([p for p in os.environ.get("PYTHONPATH", "").split(os.pathsep) if p]):
    path = str(pathlib.Path(entry).resolve())
    if path in sys.path:
        sys.path.remove(path)
    sys.path.insert(0, path)
if importlib.util.find_spec("model") is None:
    sys.path.append(str(REPOSITORY))


def pytest_report_header(config):
    spec = importlib.util.find_spec("model")
    where = pathlib.Path(spec.origin).parent if spec else "not found"
    return f"model under test: {where}"
