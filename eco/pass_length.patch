diff --git a/tb/gen_cases.py b/tb/gen_cases.py
index fa0718f..7c63168 100644
--- a/tb/gen_cases.py
+++ b/tb/gen_cases.py
@@ -1,6 +1,11 @@
 #!/usr/bin/env python3
-"""Write the top-level testbench's step vectors to tests/cases/ from the reference model."""
+"""Write the top-level testbench's step vectors to tests/cases/ from the reference model.
 
+With --workload SEED ... --out DIR, write only workload position sets with those seeds to DIR,
+as workload_SEED.hex.
+"""
+
+import argparse
 import itertools
 import random
 import re
@@ -63,7 +68,8 @@ def central(bounds, share):
     return new_lo, new_hi
 
 
-def write_case(name, records, n_stream, n_home, cutoff_sq, lo=(0, 0, 0), hi=(FRAME,) * 3, seed=0):
+def write_case(name, records, n_stream, n_home, cutoff_sq, lo=(0, 0, 0), hi=(FRAME,) * 3, seed=0,
+               folder=CASES):
     """Register values as the bench writes them; the model applies field widths and limits."""
     settings = Settings(n_stream, n_home, cutoff_sq, lo, hi)
     records = list(records)
@@ -107,7 +113,7 @@ def write_case(name, records, n_stream, n_home, cutoff_sq, lo=(0, 0, 0), hi=(FRA
     for tile in range(TILES):
         for pair in sorted(pairs[tile]):
             lines.append(f"{tile << 46 | pack_pair(*pair):012x}")
-    (CASES / f"{name}.hex").write_text("\n".join(lines) + "\n")
+    (folder / f"{name}.hex").write_text("\n".join(lines) + "\n")
 
     total = sum(tile_counts)
     print(f"{name:18s} stream {settings.n_stream:3d} home {settings.n_home:3d} "
@@ -124,14 +130,23 @@ def pair_keys(pairs):
 
 # sustained workload and its variants
 
-def workload_cases():
-    density = 1e-4
-    records = random_records(1, MAX_ATOMS, FULL_BOX, density)
-    cutoff_sq = choose_cutoff(records, 0.4, MAX_ATOMS)
-    lo, hi = cube(MAX_ATOMS, density)
-    pairs, _ = write_case("workload", records, 512, 512, cutoff_sq, lo, hi, 1)
+WORKLOAD_DENSITY = 1e-4
+WORKLOAD_INSIDE = 0.4
+
+
+def workload_set(name, seed, folder=CASES):
+    """Every atom streamed and home, 40% of the tested pairs inside the cutoff."""
+    records = random_records(seed, MAX_ATOMS, FULL_BOX, WORKLOAD_DENSITY)
+    cutoff_sq = choose_cutoff(records, WORKLOAD_INSIDE, MAX_ATOMS)
+    lo, hi = cube(MAX_ATOMS, WORKLOAD_DENSITY)
+    pairs, _ = write_case(name, records, MAX_ATOMS, MAX_ATOMS, cutoff_sq, lo, hi, seed, folder)
     total = sum(len(tile_pairs) for tile_pairs in pairs.values())
-    assert abs(total / (MAX_ATOMS * (MAX_ATOMS - 1) // 2) - 0.4) < 0.01
+    assert abs(total / (MAX_ATOMS * (MAX_ATOMS - 1) // 2) - WORKLOAD_INSIDE) < 0.01
+
+
+def workload_cases():
+    density = WORKLOAD_DENSITY
+    workload_set("workload", 1)
 
     # One streamed atom of every group sits in a cluster of home atoms that fill
     # consecutive entries, so its returns come in bursts and all go to one bank.
@@ -345,6 +360,17 @@ def drain_race_cases():
 
 
 def main():
+    parser = argparse.ArgumentParser(description=__doc__)
+    parser.add_argument("--workload", type=int, nargs="+", metavar="SEED")
+    parser.add_argument("--out", type=Path, default=CASES)
+    args = parser.parse_args()
+
+    if args.workload:
+        args.out.mkdir(parents=True, exist_ok=True)
+        for seed in args.workload:
+            workload_set(f"workload_{seed}", seed, args.out)
+        return 0
+
     CASES.mkdir(parents=True, exist_ok=True)
     for old in CASES.glob("*.hex"):
         old.unlink()
diff --git a/tb/pau_tb.sv b/tb/pau_tb.sv
index 13fe4d9..6d87b63 100644
--- a/tb/pau_tb.sv
+++ b/tb/pau_tb.sv
@@ -1457,10 +1457,13 @@ module pau_tb;
   task automatic run_workload();
     StepRun r;
     StepCase c;
+    string case_name;
+    if (!$value$plusargs("case=%s", case_name))
+      case_name = "workload";
     quiet_ports();
     initial_reset(0);
     arm();
-    c = load_case("workload");
+    c = load_case(case_name);
     program_step(c);
     start_step(c, r);
     check_pass(r);
diff --git a/tb/plan.rst b/tb/plan.rst
index fbc9d29..f5a4cfd 100644
--- a/tb/plan.rst
+++ b/tb/plan.rst
@@ -12,9 +12,10 @@ clocks meet differently in every run. The register port sweeps of the
 the run and restore the two afterwards.
 
 The pair counter checks below belong to the bench of release 1.3, and the
-register port sweeps to that of release 1.4. Release 1.2's bench stays in
-``tb/pau_tb.sv``, and ``make eco-sources`` applies ``eco/pair_counts.patch``
-and ``eco/reg_port.patch`` in turn to a copy of it in ``build/eco``, together
+register port sweeps and the position sets of ``make pass-length`` to that of
+release 1.4. Release 1.2's bench stays in ``tb/pau_tb.sv``, and ``make
+eco-sources`` applies ``eco/pair_counts.patch``, ``eco/reg_port.patch`` and
+``eco/pass_length.patch`` in turn to a copy of it in ``build/eco``, together
 with the RTL of the change (*Balchik-PAU release 1.4 change*).
 
 How it works
@@ -276,6 +277,26 @@ counter reads it made.
      - L1, R3; Resets, Register port reset, Pair counters, Arming after a
        core reset
 
+Pass length over several position sets
+--------------------------------------
+
+``make pass-length`` runs ``+test=workload`` on sixteen position sets, seeds
+1 to 16, made like ``workload.hex`` by ``tb/gen_cases.py --workload``: 512
+streamed and 512 home atoms at 1e-4 atoms per cubic cell of 64 units, with
+``CUTOFF_SQ`` set for 40% of the tested pairs inside the cutoff. The sets are
+generated into ``build/pass_length/cases``, and the bench loads each one with
+``+case``. ``flow/checks/pass_length.py`` writes
+``build/pass_length/summary.txt`` with each set's ``CUTOFF_SQ``, kept pairs,
+PASS_CYCLES and stall cycles, then the median and the worst. A set whose run
+crashed, printed no ``FIGURE pass_cycles`` line or reported a wrong pair or
+force fails the target, and a pass longer than 16,384 cycles fails it as a
+miss.
+
+The run misses the goal: the median set takes 16,394 cycles and the worst
+16,454 (seed 10), while seed 1, the sign-off run's own set, takes 16,384. In
+every stall one tile's pair queue is full and one of its lane queues fills
+behind it, so its sweep waits a cycle.
+
 Surviving mutants
 -----------------
 
