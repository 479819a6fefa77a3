import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"


def layers(after, nets=None):
    command = [sys.executable, str(ROOT / "eco" / "layers.py"), str(CASES / "eco_layers_before.def"), str(CASES / after)]
    if nets:
        command += ["--nets", nets]
    return subprocess.run(command, capture_output=True, text=True)


class EcoLayersTest(unittest.TestCase):
    def test_every_routing_word(self):
        # TAPER, TAPERRULE, STYLE, MASK, VIRTUAL, RECT and a via orientation
        with tempfile.TemporaryDirectory() as folder:
            nets = str(Path(folder) / "nets.txt")
            result = layers("eco_layers_after.def", nets)
            self.assertEqual(result.returncode, 0, result.stderr)
            self.assertEqual(Path(nets).read_text().split(), ["added", "gone", "moved"])
        rows = {tuple(line.split()[:2]): int(line.split()[2]) for line in result.stdout.splitlines()[1:-1]}
        expected = {("NETS", "net"): 2, ("NETS", "V2"): 1, ("NETS", "M2"): 1, ("NETS", "V3"): 1, ("NETS", "M3"): 1,
                    ("NETS", "M4"): 2, ("NETS", "V5"): 1, ("NETS", "M5"): 1, ("NETS", "M6"): 1,
                    ("SPECIALNETS", "none"): 0}
        self.assertEqual(rows, expected)
        self.assertIn("signal nets changed: 3", result.stdout)

    def test_unknown_word_stops(self):
        result = layers("eco_layers_unknown.def")
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("unknown word 'SLANTED'", result.stderr)


if __name__ == "__main__":
    unittest.main()
