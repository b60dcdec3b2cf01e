"""Combinational cone proofs by eqcheck for the ECO patch finder (scripts/eco_patch.py --prover)."""
import os
import shutil
import subprocess

# exit code: the word of the verdict line, and the finder's verdict
VERDICTS = {
    0: ("EQUIVALENT", "equivalent"),
    1: ("NOT-EQUIVALENT", "not equivalent"),
    2: ("INCONCLUSIVE", "undecided"),
}


class ConeProver:
    def __init__(self):
        self.tool = shutil.which("eqcheck")
        if self.tool is None:
            raise RuntimeError("eqcheck is not on PATH")

    def prove(self, folder, golden, candidate, top, budget_s):
        """Verdict on two single-output cones given as Verilog text."""
        # eqcheck refuses a path through a symbolic link and inputs in its working folder
        folder = os.path.realpath(folder)
        os.makedirs(os.path.join(folder, "in"), exist_ok=True)
        for name, text in (("golden.v", golden), ("candidate.v", candidate)):
            with open(os.path.join(folder, "in", name), "w") as handle:
                handle.write(text)

        job = [
            "input_paths: ['in/golden.v', 'in/candidate.v']",
            f"verilog_design1_top: '{top}'",
            f"verilog_design2_top: '{top}'",
            "threads: 1",
            f"budget_wall_s: {budget_s}",
            "report_json: 'report.json'",
        ]
        with open(os.path.join(folder, "job.yaml"), "w") as handle:
            handle.write("\n".join(job) + "\n")

        try:
            run = subprocess.run([self.tool, "--config", "job.yaml"], cwd=folder, capture_output=True, text=True,
                                 timeout=budget_s * 3 + 30)
        except subprocess.TimeoutExpired:
            return "undecided"
        text = run.stdout + run.stderr
        with open(os.path.join(folder, "eqcheck.log"), "w") as handle:
            handle.write(text)

        # Only exit 0 with its verdict line is a proof. A fault can also end as 2, which the finder
        # takes as no cut.
        verdicts = [line.split("Verdict: ", 1)[1] for line in text.splitlines() if "Verdict: " in line]
        expected = VERDICTS.get(run.returncode)
        if expected is None or len(verdicts) != 1 or not verdicts[0].startswith(expected[0] + " "):
            found = verdicts[-1] if verdicts else text.strip()[-300:]
            raise RuntimeError(f"eqcheck exit {run.returncode} in {folder}: {found}")
        return expected[1]
