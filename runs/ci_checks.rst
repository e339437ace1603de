Landing checks
==============

``make ci`` runs the checks of every landing. It built releases 1.0 and 2.0 through detailed
placement but proved only their synthesized netlists equal to the RTL. The netlist changes that the
layout stages make therefore went unproved on a landing: the scan swap and stitch, the repair
buffers, and in 2.0 the buffers that the queue-region step puts on the queue write pins, the tie
cells on the write-mask pins and the 480 spare cells, 32 of them flops on the scan chains. Mutants
and coverage ran only on the 1.0 configuration, whose sources are frozen, while the 2.0 sources had
the lock, design and bench checks alone.

Change
------

CI now proves the placed netlist of each release (``make equivalence-placed``, ``make
r2-equivalence-placed``). The scan outputs are taken off the netlist and the reference, and
``scan_en`` and ``scan_mode`` are held low. The proofs of the synthesized netlists stay as make
targets outside CI. Each release also runs the proof on a copy of its placed netlist in which the D
pins of the output registers of ``phy_tx_flit[256]`` and ``[257]`` are swapped, two CRC bits that
are 1 and 0 in reset (``make equivalence-placed-bad``, ``make r2-equivalence-placed-bad``). That
target passes only when the checker's report holds a difference found, because a run with no answer
also exits nonzero. The 2.0 configuration now runs lock, design, bench, mutants and coverage, and
the 1.0 configuration keeps lock, design and bench.

Results
-------

The figures below come from ``make ci THREADS=4 SIGNOFF_CORES=4`` on an empty build folder with
these changes on the 2.0 sources (before the mends of release 2.1), which passed in 900 s, and from
separate runs of single targets on the same build. ``.ci/run`` with an empty HOME and the default
six threads then passed at commit c6bd572, the sign-off commit of release 2.1, in 1,000 s, with
the same proofs, the same differences found on the swapped netlists, and mutants (30 of 30) and
coverage on the 2.1 configuration.

.. csv-table::
   :header: "Proof", "Netlist", "Result", "Time in CI"

   "1.0, placed", "``build/flow/7_detail_place.v``", "proved, 638 outputs and 2,706 macro pins compared, 4,783 tap cells left out", "13 s"
   "2.0, placed", "``build/r2/7_detail_place.v``, spares, queue buffers and tie cells included", "proved, 638 outputs and 2,706 macro pins compared", "15 s"
   "1.0, placed, two D pins swapped", "copy of the 1.0 placed netlist", "difference at ``phy_tx_flit[256]`` in the eighth cycle", "63 s"
   "2.0, placed, two D pins swapped", "copy of the 2.0 placed netlist", "difference at ``phy_tx_flit[256]`` in the eighth cycle", "54 s"

With the spoiled 1.0 netlist copied over ``build/flow/7_detail_place.v``, ``make
equivalence-placed`` stopped with an error after 82 s, so a failed proof fails make through the
pipe. The placed netlist was restored from its copy afterwards.

The first spoiled 2.0 netlist swapped write-data bits 0 and 1 of the queue macro of lane 0, bank 0,
on the nets of the queue-region buffers. The checker gave up after 542 s with neither a proof nor a
difference. Such a netlist fails CI as well, since only a proof passes, but the bad-input target
needs a difference found, so the swap was moved next to the transmit pins. A wiring fault deep in the
receive path can thus show up in CI as an open proof rather than as a failing trace.

.. csv-table::
   :header: "Step", "Before (s)", "After (s)"

   "1.0 function checks", "191 (with mutants and coverage)", "35 (lock, design, bench)"
   "1.1, 1.2 and 1.3 function checks", "171", "171"
   "2.0 function checks", "86 (lock, design, bench)", "239 (with mutants and coverage)"
   "1.0 placement, flow checks and failing inputs", "29", "29"
   "1.0 equivalence", "14 (synthesized netlist)", "13 (placed netlist)"
   "1.0 equivalence on the swapped netlist", "", "63"
   "1.0 early sign-off", "124", "124"
   "2.0 placement, flow checks, spares and failing input", "36", "36"
   "2.0 equivalence", "15 (synthesized netlist)", "15 (placed netlist)"
   "2.0 equivalence on the swapped netlist", "", "54"
   "2.0 early sign-off", "121", "121"
   "Total", "787", "900"

Not checked
-----------

* The step times in the second table were taken with four threads on a machine shared with other
  runs, at a load of 9 to 11, on the 2.0 sources; the run at c6bd572 gives only the total.
* The before column is not a run of the old ``make ci``. It sums the steps of the run above that did
  not change with separate runs of the old steps on the same build: the 1.0 function checks with
  mutants and coverage, the 2.0 function checks without them, and the two synthesized-netlist proofs.
