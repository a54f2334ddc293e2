Run 29: three faults at the end of a measurement, and the flow's own checks on 3.0
===================================================================================

Releases 1.0, 1.1 and 2.0 end a measurement wrongly in three cases, each against
the interface specification. Release 3.0 mends all three in its RTL patch over 1.1
and is laid out again with them (run 30). The older releases are frozen, and the
integration notes list the faults with their workarounds (Known faults of releases
1.0, 1.1 and 2.0). The same run made the global-route gate time each mode on its
own and moved CI's flow checks to release 3.0.

Faults and mends
----------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Mend in 3.0
   * - F = C = 1 begun on bin 511 does not end: ``done`` stays 0, and bins 0 to 2
       of the same frame are accepted with ``res_final`` = 1
     - The aligner's state update gave ``begin_now`` priority over ``finish``, and
       ``done`` was set only while running, so the finish of the beginning beat
       was dropped
     - ``finish`` and ``beyond_end`` are taken before ``begin_now``, and ``done``
       follows ``finish`` on the beginning beat as well
   * - A START at K + 2 to K + 13 lets the last results of the measurement before
       into ``WORST`` (K + 2 to K + 13) and ``ZERO_REF_COUNT`` (K + 2 to K + 5)
     - ``meas_start`` clears both, but results of beats taken up to K still
       arrive until K + 15
     - Results and zero-reference counts that arrive while the new measurement is
       armed are left out. An armed measurement has taken no beat, and the arming
       lasts 32 cycles, longer than the 15-cycle latency
   * - A CONFIG write at K + 2 to K + 10 changes the limit half of results still
       in flight
     - The limit checker picked the half with the live ``cfg_type``, about ten
       edges after the beat
     - Each beat's tag carries ``CONFIG.type`` from the beat register to the limit
       capture, one more bit in each of the seven tag stages

The edge of the first idle STATUS after the ending beat does not move: a beat at
K still gives ``busy`` without ``done`` at K + 1 and an idle core from K + 2.

Tests
-----

The 3.0 bench gains ``end_single``, ``end_restart`` and ``end_config``, written
from the specification. Sign-off takes at most 12 bench runs, so the three run
inside the ``rejected`` run, whose ordering row (START against the beat that ends
a measurement) they belong to. Each can also run alone (``+test=end_single`` and
so on). The bench aims each START and CONFIG write at its edge through the ring
and checks that it was taken there. The reference model now keeps results that
were in flight at an accepted START out of the new measurement's ``WORST``.

``make r3-end-tests-bad`` puts each fault back into a copy of 3.0's RTL
(``tests/cases/end_*_fault.sed``) and runs its test there with sign-off's bench
group. Each fails, as it must:

.. code-block:: text

   end_single: START at K-65, STATUS 00000041, results 511:K+15 0:K+17 1:K+19 2:K+21
   end_restart: WORST[0]/ZERO_REF_COUNT by START edge: K+2:81fd8000/1 ... K+5:81fd8000/1
      K+6:81fd8000/0 ... K+10:81fe8000/0 K+11:81fe8000/0 K+12:81ff7fff/0 K+13:81ff7fff/0
   end_config: CONFIG at K+2: bin 509 margins 32767 32767 32767 32767 pass 1111; ...
   end_config: CONFIG at K+8: bin 509 margins -32768 -32383 -31998 -31614 pass 0000;
      bin 510 margins 32767 ... pass 1111; bin 511 margins 32767 ... pass 1111;

With a CONFIG write at K + 8 or later the limit of bin 509 is already taken, so
only the later bins flip. On the mended RTL all 12 runs pass (``make
function-r3``), and the ``rejected`` run prints:

.. code-block:: text

   end_single: START at K-65, STATUS 00000042, results 511:K+15
   end_restart: WORST[0]/ZERO_REF_COUNT by START edge: K+2:00000000/0 ... K+13:00000000/0
   end_config: CONFIG at K+2: bin 509 margins -32768 -32383 -31998 -31616 pass 0000; ...
   end_config: next measurement, bin 509 margins 32767 32767 32767 32767 pass 1111

The last line is the measurement started after the CONFIG write, which takes
type 1. The ring's gap between frames puts that START at K + 65, after the last
old result, so no run shows old results and a new type in flight together.

Global-route gate
-----------------

The gate read every mode's constraints into one timer session. ``read_sdc`` adds
to what is loaded, so 3.0's shift was timed with func's ``set_case_analysis 0`` on
``scan_en`` and func's bounds still in force. Each mode now has a session of its
own, and the judge fails unless each mode that it asks for was timed exactly once.
On 3.0's global route:

.. list-table::
   :header-rows: 1

   * - Shift constraints
     - One session, func first
     - Own session
   * - 3.0's own
     - setup +2.293 ns
     - setup +5.445 ns
   * - ``scan_en`` at 39.9 ns into the 40 ns cycle
     - setup +2.293 ns, passed
     - setup -12.468 ns, refused
   * - core scan inputs at 39.9 ns
     - setup -2.849 ns, refused
     - setup -2.843 ns, refused

The scan inputs reach the scan flops' SI pins, whose setup check does not depend
on ``scan_en``, so the old gate timed them. Every path through ``scan_en`` went
untimed. ``make global-route-gate-bad`` runs the gate on the late ``scan_en``
(``tests/cases/shift_scan_en_late.sed``) and passes only when the gate refuses
shift setup and nothing in func:

.. code-block:: text

   global route, mode func: setup 0.631 ns, hold 0.150 ns
   global route, mode shift: setup -12.468 ns, hold 0.150 ns
   FAIL: shift setup misses by 12.468 ns

CI on release 3.0
-----------------

CI's flow steps read 1.0's RTL, constraints and configuration, which no longer
change. They now run on 3.0: synthesis of its patched RTL, placement through
global placement, the placement and route checks in both modes with 3.0's mode
constraints, the floorplan check and its bad input, equivalence of the placed
netlist with 3.0's RTL and early sign-off with 3.0's configuration. 3.0's variant
waits for 2.0's database only under ``make signoff`` (``R3_AFTER``), so CI builds
it alone. A clean clone ran ``.ci/run`` in about seven minutes:

.. code-block:: text

   ok: 16 chains from scan_in to scan_out in one domain each ()
   ok: core chains balanced: lengths 406 406 406 406 407 406 406 406 406 407 406 406 407 406 407 249
   Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0
   SIGNOFF PARTIAL axt_analyzer_r3 (not signed off): 3 passed; not applicable: lock, placement; ...
   ci: 6 passed, 0 failed

The lock is not applicable in a clone outside the project's own folder. 3.0's
coverage and mutants checks are not in CI; its full sign-off runs them.

Not run
-------

* The three tests ran with delays only on 3.0's final netlist of run 30, inside
  the ``rejected`` run of the timed bench, where they pass at all three corners.
* No proof covers the arming argument of the second mend. The bench covers every
  START edge from K + 2 to K + 13.
