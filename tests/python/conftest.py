import importlib.util
import pathlib
import sys

# Append rather than prepend, so a model copy named in PYTHONPATH is the one tested
REPOSITORY = pathlib.Path(__file__).resolve().parents[2]
if importlib.util.find_spec("model") is None:
    sys.path.append(str(REPOSITORY))


def pytest_report_header(config):
    spec = importlib.util.find_spec("model")
    where = pathlib.Path(spec.origin).parent if spec else "not found"
    return f"model under test: {where}"
