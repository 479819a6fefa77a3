import importlib.util
import shutil
import subprocess
import sys
import types
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "check_spares.py"


def load_script():
    # a stand-in odb keeps the script from starting OpenROAD on import
    sys.modules.setdefault("odb", types.ModuleType("odb"))
    spec = importlib.util.spec_from_file_location("check_spares", SCRIPT)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


check_spares = load_script()


class Master:
    def __init__(self, name, kind="CORE", block=False):
        self.name, self.kind, self.block = name, kind, block

    def getName(self):
        return self.name

    def getType(self):
        return self.kind

    def isBlock(self):
        return self.block


class Named:
    def __init__(self, name):
        self.name = name

    def getName(self):
        return self.name


class Net(Named):
    def __init__(self, name):
        super().__init__(name)
        self.iterms = []

    def getITerms(self):
        return self.iterms


class ITerm:
    def __init__(self, inst, pin, output, net):
        self.inst, self.pin, self.output, self.net = inst, Named(pin), output, net
        if net is not None:
            net.iterms.append(self)

    def getInst(self):
        return self.inst

    def getMTerm(self):
        return self.pin

    def getNet(self):
        return self.net

    def isOutputSignal(self):
        return self.output

    def isInputSignal(self):
        return not self.output


class Inst(Named):
    def __init__(self, name, master, pins=()):
        super().__init__(name)
        self.master = master
        self.iterms = [ITerm(self, pin, output, net) for pin, output, net in pins]

    def getMaster(self):
        return self.master

    def getITerms(self):
        return self.iterms

    def findITerm(self, pin):
        return next((iterm for iterm in self.iterms if iterm.pin.getName() == pin), None)


def gate(unit, root):
    output = Net(f"clk_{unit}")
    pins = [("CLK", False, root), ("ENA", False, Net(f"enable_{unit}")), ("GCLK", True, output)]
    return Inst(f"u_clocking/u_gate_{unit}/u_cell", Master("ICGx4_ASAP7_75t_SL"), pins), output


def buffer(name, source):
    output = Net(name + "_out")
    return Inst(name, Master("BUFx8_ASAP7_75t_SL"), [("A", False, source), ("Y", True, output)]), output


def spare_group(unit, number, clock):
    prefix = f"u_{unit}/spare_{number}"
    cells = [Inst(prefix + "_tie", Master("TIELOx1_ASAP7_75t_L", "CORE_TIELOW"))]
    cells += [Inst(f"{prefix}_{kind}_{index}", Master("NAND2x1_ASAP7_75t_L")) for index, kind in enumerate(["nand2x1"] * 11)]
    cells.append(Inst(f"{prefix}_flop_11", Master("SDFHx1_ASAP7_75t_L"), [("CLK", False, clock)]))
    return cells


def plain(unit, count):
    return [Inst(f"u_{unit}/_{index}_", Master("NAND2x1_ASAP7_75t_L")) for index in range(count)]


class CountTest(unittest.TestCase):
    def setUp(self):
        root = Net("core_clk")
        tail_gate, tail_clock = gate("tail", root)
        head_gate, head_clock = gate("head", root)
        tree, leaf = buffer("u_tail/cts_buf_1", tail_clock)
        self.insts = [tail_gate, head_gate, tree]
        self.insts += spare_group("tail", 0, leaf) + plain("tail", 1200)
        self.insts += spare_group("head", 1, tail_clock) + plain("head", 1200)
        self.insts += plain("cfg", 40)
        self.insts += [
            Inst("u_tail/spare_valid\\[0\\]$_SDFF_PP0_", Master("SDFHx1_ASAP7_75t_L")),
            Inst("\\u_tail/escaped_name", Master("INVx1_ASAP7_75t_L")),
            Inst("u_tail/u_ram", Master("sram_64x32", "BLOCK", True)),
            Inst("TAP_1", Master("TAPCELL_ASAP7_75t_L", "CORE_WELLTAP")),
            Inst("u_tail/FILLER_1", Master("FILLERxp5_ASAP7_75t_L", "CORE_SPACER")),
        ]

    def units(self, names=("tail", "head", "cfg", "sched")):
        return {unit.name: unit for unit in check_spares.count_units(self.insts, names)}

    def test_counts(self):
        tail = self.units()["tail"]
        # the tree buffer and the RTL register named spare_valid are ordinary cells
        self.assertEqual((tail.cells, tail.spares, len(tail.flops)), (1203, 13, 1))
        self.assertAlmostEqual(tail.share(), 100.0 * 13 / 1216)

    def test_tail_passes_through_its_tree(self):
        tail = self.units()["tail"]
        self.assertEqual(tail.flops[0][2], "tail")
        self.assertEqual(check_spares.judge(tail, 1.0), [])
        self.assertEqual(check_spares.clock_text(tail), "clk_tail (u_gate_tail GCLK)")

    def test_flop_on_another_gate_fails(self):
        failures = check_spares.judge(self.units()["head"], 1.0)
        self.assertEqual(len(failures), 1)
        self.assertIn("u_clocking/u_gate_tail/u_cell GCLK", failures[0])

    def test_unit_without_spares_fails(self):
        failures = check_spares.judge(self.units()["cfg"], 1.0)
        self.assertEqual(len(failures), 2)
        self.assertIn("below 1.0%", failures[0])
        self.assertIn("no spare flop", failures[1])

    def test_unit_without_cells_fails(self):
        self.assertEqual(check_spares.judge(self.units()["sched"], 1.0), ["sched: no cells"])

    def test_share_limit(self):
        tail = self.units()["tail"]
        self.assertEqual(check_spares.judge(tail, 100.0 * 13 / 1216), [])
        self.assertEqual(len(check_spares.judge(tail, 1.0 + 100.0 * 13 / 1216)), 1)

    def test_untraced_clock_is_reported(self):
        self.insts = [inst for inst in self.insts if "u_gate_head" not in inst.getName()]
        self.insts += spare_group("head", 2, Net("orphan_clock"))
        head = self.units()["head"]
        # the flop on tail's gate still fails, the one on the orphan net is only named
        self.assertEqual(len(check_spares.judge(head, 1.0)), 1)
        self.assertIn("orphan_clock", check_spares.clock_text(head))
        self.assertIn("not traced", check_spares.clock_text(head))


@unittest.skipUnless(shutil.which("openroad"), "needs openroad")
class DatabaseTest(unittest.TestCase):
    def test_missing_database_fails(self):
        result = subprocess.run([sys.executable, str(SCRIPT), "/nonexistent/6_final.odb"], capture_output=True, text=True)
        self.assertEqual(result.returncode, 1)
        self.assertIn("FAIL cannot read database", result.stdout)
        self.assertEqual(result.stdout.splitlines()[-1], "check_spares: FAIL (1 failures)")


if __name__ == "__main__":
    unittest.main()
