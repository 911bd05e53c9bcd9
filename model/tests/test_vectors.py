"""Expected-value files against the model"""

import importlib.util
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
SPEC = importlib.util.spec_from_file_location("gen_vectors", ROOT / "tests" / "gen_vectors.py")
gen_vectors = importlib.util.module_from_spec(SPEC)
SPEC.loader.exec_module(gen_vectors)


@pytest.mark.parametrize("name", sorted(gen_vectors.SCENARIOS))
def test_cases_are_current(name, tmp_path):
    gen_vectors.generate(name, tmp_path)
    written = sorted(tmp_path.iterdir())
    assert len(written) == 6
    for path in written:
        kept = ROOT / "tests" / "cases" / path.name
        assert kept.exists(), f"{kept.name} missing, run python3 tests/gen_vectors.py {name}"
        assert kept.read_text() == path.read_text(), f"{kept.name} is stale"


@pytest.mark.parametrize("name", sorted(gen_vectors.BENCH_RUNS))
def test_bench_scripts_are_current(name, tmp_path):
    gen_vectors.bench_case(name, tmp_path)
    path = tmp_path / f"{name}.hex"
    kept = ROOT / "tests" / "cases" / path.name
    assert kept.exists(), f"{kept.name} missing, run python3 tests/gen_vectors.py {name}"
    assert kept.read_text() == path.read_text(), f"{kept.name} is stale"
