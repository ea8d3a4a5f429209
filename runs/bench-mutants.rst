Bench and mutants
=================

``signoff run signoff/holtite_dpd.toml --only lock,design,bench,mutants`` on commit 0224e9c passed lock, design, bench (19 of 19 items, 12 runs, 4.4 s of simulation) and mutants.
The first draw caught 26 of 30 mutants over all modules and 15 of 20 in control logic.
Two survivors then got directed checks: an LMS issue that ABORT did not stop (caught by requiring the master to equal an ordered prefix of the model's writes after an abort during the LMS), and the framer's flush flag (caught by a sweep of enc resets across the last word before a unique word).
The draw then gave 26 of 30 and 17 of 20, so both bars are met.
The mutant check took 316 to 383 s in three runs.

These survivors have no test that reaches them from the ports:

.. list-table::
   :header-rows: 1

   * - mutant
     - place
     - reason
   * - 2
     - ``adapter_control.sv``, ``align_done`` in the master-dirty logic
     - ``align_done`` pulses only in the alignment state, and an abort clears the aligner, so no port sequence reaches the difference
   * - 4
     - ``aligner.sv``, reset value of ``holding``
     - it matters only if the observation sign load pauses, and that load is contiguous
   * - 16
     - ``hd_xreset`` stop output in ``cfg_port``
     - the core side reopens before the cfg side can start a request, so the phase term is redundant there
   * - 19
     - ``hd_reset_sync`` in scan mode
     - visible only with ``scan_clk`` running, which no bench run toggles; the scan shift simulation is not written yet
   * - 92
     - ``hd_sync`` of the FIFO write pointer ignoring the clear in its first stage
     - the pointer is cleared before the crossing lets the core side leave its clearing phase
   * - 102
     - ``regs.sv``, bus address and data capture
     - address, write flag and data are stable long before the request, so the result is the same
   * - 109
     - ``regs.sv``, TX_LATENCY update one cycle late
     - only a read landing in exactly that cycle after the first frame following a reset could see it

Second round
------------

On commit f87c2aa the bench gained W1C writes to STATUS swept over the eight core cycles around the event that sets a sticky bit, enc and core resets placed before and after every pointer-bit change of the FIFO, one reset asserted 0 to 7 cycles after another ends on all three crossings, the input capture words against the model, LMS saturation and a run with SHIFT 31, and master accesses during a waiting copy.
The reset orderings found a livelock in the core/obs crossing reset handshake (RESULT 6 where 4 was due), which the same commit fixed in ``hd_xreset``.

``signoff run signoff/holtite_dpd.toml --only lock,design,bench,mutants,coverage`` on that commit passed every check.

.. list-table::
   :header-rows: 1

   * - figure
     - 0224e9c
     - f87c2aa
     - new ``hd_xreset`` (``crossing-reset.rst``)
   * - bench simulation, 12 runs
     - 4.4 s
     - 5.0 s
     - 5.0 s
   * - mutants, all modules
     - 26 of 30
     - 26 of 30
     - 26 of 30
   * - mutants, control logic
     - 17 of 20
     - 18 of 20
     - 17 of 20
   * - lines covered
     - 98.2%
     - 99.1%
     - 99.1%
   * - branches covered
     - 95.6%
     - 97.8%
     - 97.3%

The survivors on f87c2aa are 2, 4, 16, 19, 102 and 109, each as described above. Mutant 16 (the ``phase_b != OPEN`` stop term in ``cfg_port``, stuck at 0) is caught by the formal check of the handshake at step 19.
Scan mode is still not simulated by the bench, since design.json gives ``scan_clk`` no period, so the scan branch of ``hd_reset_sync`` stays uncovered; the scan shift simulation of the netlist covers the chains instead.
The bench reads STATUS two cycles after a request is taken, a lag that the interface document does not state, to place the W1C sweep.

Third round
-----------

The bench gained three things.
The reset_core run ends in scan mode with ``scan_en`` low and ``scan_clk`` at its 10 ns period, which design.json now gives.
A read held while every reset port is low must stay unanswered and ``enc_tready`` low, the same read is served once the ports rise, a cfg reset keeps the core registers and a core reset restores them, and a frame must reach the DAC whole.
The regmap run reads TX_LATENCY once in each of the 8 core cycles before the first ``dac_valid`` after a core reset, placing the request by the same cfg clock stretch as the W1C sweep, and expects the count from 4 cycles before the rise, as the interface document now states for a read that meets the store.
Every access also changes the request fields as soon as ``cfg_ack`` rises, which the interface allows, from a generator of its own so that the runs' random sequences stay as they were.

The scan-mode run catches mutant 19 (no read is answered once the ports rise) and the sweep catches mutant 109, whose first read with the new count comes a cycle later:

.. code-block:: text

   regmap: TX_LATENCY read at delay -5 returns 0
   regmap: TX_LATENCY read at delay -4 returns 12     design
   regmap: TX_LATENCY read at delay -4 returns 0      mutant 109

Mutants 2, 4 and 102 have no test, because they change no output.
``tests/formal/mutate.py`` writes each mutated module from its description, and ``tests/formal/mutants.sby`` proves it equal to the design module in a miter that starts both copies from zeros, as the draw's own proofs do.

.. list-table::
   :header-rows: 1

   * - mutant
     - miter
     - proof
   * - 2
     - ``adapter_control`` and its copy, with one aligner driven by the design's copy and a free metric
     - k-induction at depth 12 (smtbmc, yices and z3), with aids that keep the aligner busy only in the alignment state
   * - 4
     - ``aligner`` and its copy
     - k-induction at depth 4 (smtbmc, yices and z3), with aids that limit the differing sign bits to those that the observation load has not yet replaced
   * - 92
     - ``enc_fifo`` and its copy with the mutated ``u_sync_write``, both clocks free to stall, each synchronized reset held for at least 4 edges of both clocks, test enable free
     - abc pdr, unbounded, on the control outputs, the entry write enables and the read select; then k-induction at depth 1 (smtbmc, yices) on the entries and the read word, given those
   * - 102
     - ``regs`` and its copy behind one ``cfg_port``, both clocks free to stall, each reset port through a synchronizer and held for at least 4 edges of both clocks
     - abc pdr, unbounded

Each miter was seen to fail on a copy that does change an output: the dirty flag set without ``align_done`` fails at step 1, a lag sweep that starts at 1 fails at step 35 in a bounded run, and write data taken only on writes fails at step 21.
The three proofs take about 25 s, so ``make formal`` runs them after the crossing reset proofs.
abc pdr on the ``adapter_control`` miter without aids ran 15 minutes without a result, and the ``regs`` miter with reset ports free of a minimum length fails through reset pulses shorter than the specification allows.

``signoff run signoff/holtite_dpd.toml --only lock,design,bench,mutants,coverage -j 4`` passed every check on commit 791ecc6, as it had at 3 threads on commit 2e624e2 with the same draw and figures.

.. list-table::
   :header-rows: 1

   * - figure
     - 4094848
     - 791ecc6
   * - bench, simulated time of the 12 runs
     - 611 us
     - 621 us
   * - bench, wall time of the 12 runs
     - 6.6 s
     - 6.8 s
   * - mutants, all modules
     - 26 of 30
     - 27 of 30
   * - mutants, control logic
     - 17 of 20
     - 18 of 20
   * - lines covered
     - 99.1%
     - 99.1%
   * - branches covered
     - 97.3%
     - 97.7%
   * - mutant check, 4 threads
     - 414 s
     - 356 s

The machine was shared with other runs, so the wall times are rough figures.
The draw counts 2, 4 and 102 as survivors still, because its own proof gives up after about a minute on the whole design.

.. list-table::
   :header-rows: 1

   * - mutant
     - place
     - reason
   * - 2
     - ``adapter_control.sv``, ALIGN match in the dirty-flag logic
     - proved equivalent
   * - 4
     - ``aligner.sv``, reset value of ``holding``
     - proved equivalent
   * - 16
     - ``hd_xreset`` stop output in ``cfg_port``
     - the core side reopens before the cfg side can start a request, and the formal handshake check catches it at step 19
   * - 92
     - ``hd_sync`` of the FIFO write pointer loading its first stage during the clear
     - proved equivalent
   * - 102
     - ``regs.sv``, write data taken in every cycle but the request's
     - proved equivalent

``signoff run signoff/holtite_dpd.toml --only gatesim`` with this bench on the synthesized and final netlists of the frozen RTL passed 24 of 24 items in 341 s, the scan-mode run and the TX_LATENCY sweep included.
The TX_LATENCY outcome in the interface document was taken from the RTL's behaviour in this sweep.

Mutant 92
---------

Mutant 92 holds the enable of ``stage[0] <= d`` at 1 in ``u_enc_fifo.u_sync_write``, so the first stage of the write pointer's synchronizer loads the pointer while the core end clears instead of taking zeros.
The second stage is still cleared, so the stale pointer can reach ``fifo_valid`` only in the core cycle after the clearing phase ends.
The core end leaves that phase once it sees the enc end clearing, and it opens only once it sees the enc end waiting.
The enc end clears its write pointer on the edge on which it starts waiting and stores nothing until the core end's waiting phase reaches it, so the synchronizer holds the cleared pointer in both stages by the time the core end opens.

``tests/formal/mutate.py`` writes the mutated ``hd_sync`` and a copy of ``enc_fifo`` that uses it for ``u_sync_write`` alone.
The miter in ``tests/formal/fifo_miter.sv`` takes the two synchronized resets as inputs, so it covers the release on a clock edge and the direct reset of scan mode alike.
It is proved in two parts to stay within a minute.
The first part proves ``enc_tready``, ``fifo_valid``, ``fifo_flush``, the 16 entry write enables and the one-hot read select equal, and the second takes those as given and proves the 16 entries, ``fifo_data`` and ``fifo_last`` equal.
abc pdr on the five outputs alone in one run passed as well, but took 10 minutes, 8 of them on the 64-bit read word, and that run is not kept in a target.
No 64-bit sum is involved, and the second part also passes on z3 (164 s against 27 s on yices).

Both parts were seen to fail.
A copy whose first stage keeps its value through the clear, instead of loading the pointer, fails the first part at step 26.
There a word is stored in the first enc cycles of a core reset, the copy's core end opens with the pointer from before the clear, and its ``fifo_valid`` rises over an empty FIFO.
A copy that stores bit 0 of every word as 0 fails the second part at step 1 in a bounded run (the free test enable opens every entry's clock gate), and its k-induction ends without a proof.

.. list-table::
   :header-rows: 1

   * - figure
     - cae275b
     - with the proof of 92
   * - ``make formal``, wall time
     - 74 s
     - 90 s
   * - mutant proofs (first part, second part)
     - none
     - 3 s, 27 s
   * - bench, simulation time of the 12 runs
     - 4.6 s
     - 4.6 s

``sby`` runs the tasks of a file in parallel, so the wall time grew by less than the new tasks take, and the machine was shared with a release run.
The bench is unchanged.
``signoff run signoff/holtite_dpd.toml --only lock,design,bench,mutants -j 4`` on cae275b passed every check in 277 s of mutants, with 27 of 30 and 18 of 20 caught, and still lists 92 as a survivor, because the draw's own proof gives up on the whole design.
