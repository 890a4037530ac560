import pathlib
import subprocess
import sys

SCRIPT = pathlib.Path(__file__).resolve().parents[1] / "open_items.py"


def run(tmp_path, mode, args, pending):
    pending_file = tmp_path / "pending"
    pending_file.write_text(pending)
    result = subprocess.run([sys.executable, str(SCRIPT), mode, *args, "--pending", str(pending_file)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


def log(tmp_path, name, text):
    path = tmp_path / name
    path.write_text(text)
    return str(path)


RULES_LOG = """PASS padding: 40149 cells checked
FAIL trunk: 92.28% of 14595.3 um on M5 to M7 over 618 nets, target 95%
PASS tracks: 831 reserved M6 tracks clear of every shape
FAIL report_product_rules: 1 failure
"""


def test_covered_item_is_open(tmp_path):
    code, out = run(tmp_path, "verdict", ["product_rules", log(tmp_path, "a.log", RULES_LOG)],
                    "clock_trunk  a project row\nown:*:trunk  92.28% against 95%\n")
    assert code == 0 and out.strip().endswith("OPEN")


def test_item_without_row_fails(tmp_path):
    bad = RULES_LOG.replace("PASS padding", "FAIL padding")
    code, out = run(tmp_path, "verdict", ["product_rules", log(tmp_path, "a.log", bad)],
                    "own:*:trunk  92.28% against 95%\n")
    assert code == 1 and "product_rules:padding: no row" in out


def test_row_for_another_check_does_not_cover(tmp_path):
    code, out = run(tmp_path, "verdict", ["product_rules", log(tmp_path, "a.log", RULES_LOG)],
                    "own:clocks_ss:trunk  only the clock report\n")
    assert code == 1


def test_failure_without_items_fails(tmp_path):
    code, out = run(tmp_path, "verdict", ["product_rules", log(tmp_path, "a.log", "Segmentation fault\n")],
                    "own:*:*  everything\n")
    assert code == 1 and "names no failing item" in out


def test_stale_row_fails(tmp_path):
    passing = log(tmp_path, "b.log", "PASS padding: fine\n")
    code, out = run(tmp_path, "stale", [f"product_rules={log(tmp_path, 'a.log', RULES_LOG)}", f"vt={passing}"],
                    "own:*:trunk  open\nown:vt:vt  no longer fails\n")
    assert code == 1 and "own:vt:vt" in out and "own:*:trunk" not in out


def test_no_stale_row_passes(tmp_path):
    code, out = run(tmp_path, "stale", [f"product_rules={log(tmp_path, 'a.log', RULES_LOG)}"],
                    "own:*:trunk  open\n")
    assert code == 0 and out.strip() == "PASS"


def test_malformed_key_is_an_error(tmp_path):
    code, _ = run(tmp_path, "stale", [f"product_rules={log(tmp_path, 'a.log', RULES_LOG)}"],
                  "own:trunk  missing its check\n")
    assert code != 0
