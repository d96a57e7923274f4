# ============================================================================
# eco_rounds.py : ECO repair rounds until the exit margins hold
# ============================================================================

import argparse
import os
import shutil
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--openroad", required=True)
parser.add_argument("--name", required=True, help="rounds are named NAME_1, NAME_2, ...")
parser.add_argument("--in-db", required=True)
parser.add_argument("--in-spef", required=True, help="extraction name in the scratch folder")
parser.add_argument("--out-db", required=True)
parser.add_argument("--out-spef", required=True, help="extraction name that the next stage reads")
parser.add_argument("--logs", required=True)
parser.add_argument("--bound", type=int, default=6)
parser.add_argument("--script", default="flow/eco_round.tcl", help="the round's OpenROAD script")
parser.add_argument("--corners", default="slow,fast", help="corners of the extraction that a round writes")
args = parser.parse_args()

reports = os.environ["REPORT_DIR"]
scratch = os.environ["SCRATCH_DIR"]
folder = os.path.dirname(args.out_db)


# Misses of the power ECO's acceptance rule ("rule") count with the slew and
# capacitance misses; the release B rounds write none.
def score(figures):
    return (1 - figures["met"], figures["deficit"],
            figures["slew"] + figures["capacitance"] + figures.get("rule", 0))


def reading(round_name, label):
    path = os.path.join(reports, round_name + ".status")
    with open(path) as status:
        for line in status:
            words = line.split()
            if words and words[0] == label:
                values = dict(zip(words[1::2], words[2::2]))
                return {key: float(value) for key, value in values.items()}
    sys.exit(f"eco_rounds: {path} has no '{label}' reading")


# ---------------------------------------------------------------- rounds
# Each round is a session of its own, since extraction in a session that
# routes drops the router's patches. A round that does not lower the
# deficit ends the rounds, and the best reading's database is kept.
database, extraction = args.in_db, args.in_spef
best = None
for index in range(1, args.bound + 1):
    round_name = f"{args.name}_{index}"
    round_db = os.path.join(folder, round_name + ".odb")
    log = os.path.join(args.logs, round_name + ".log")
    environment = dict(os.environ, IN_DB=database, OUT_DB=round_db, ROUND=round_name, ROUND_SPEF=extraction)
    with open(log, "w") as output:
        result = subprocess.run([args.openroad, "-no_init", "-exit", args.script],
                                env=environment, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        subprocess.run(["tail", "-40", log])
        sys.exit(f"eco_rounds: {round_name} failed")

    start = reading(round_name, "before")
    end = reading(round_name, "after")
    if best is None:
        best = (score(start), 0, database, extraction, start)
    print(f"eco_rounds: {round_name} setup {start['setup']:+.3f} -> {end['setup']:+.3f} ns,"
          f" hold {start['hold']:+.3f} -> {end['hold']:+.3f} ns,"
          f" slew misses {int(end['slew'])}, capacitance misses {int(end['capacitance'])}"
          + (f", rule misses {int(end['rule'])}" if "rule" in end else ""))
    if score(end) <= best[0]:
        best = (score(end), index, round_db, round_name + "_after", end)
    database, extraction = round_db, round_name + "_after"
    if end["met"]:
        print(f"eco_rounds: margins met after {index} rounds")
        break
    if end["deficit"] >= start["deficit"] - 0.002 and score(end)[2] >= score(start)[2]:
        print(f"eco_rounds: {round_name} did not lower the deficit ({start['deficit']:.3f} ->"
              f" {end['deficit']:.3f} ns), rounds stopped")
        break
else:
    print(f"eco_rounds: margins not met after {args.bound} rounds")

_, index, database, extraction, figures = best
print(f"eco_rounds: kept {'the input' if index == 0 else f'round {index}'}, setup {figures['setup']:+.3f} ns,"
      f" hold {figures['hold']:+.3f} ns, deficit {figures['deficit']:.3f} ns, met {int(figures['met'])}")
shutil.copyfile(database, args.out_db)
for corner in args.corners.split(","):
    shutil.copyfile(os.path.join(scratch, f"{extraction}_{corner}.spef"),
                    os.path.join(scratch, f"{args.out_spef}_{corner}.spef"))
