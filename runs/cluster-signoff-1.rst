Cluster, first full sign-off
============================

The routed cluster of ``cluster-route-4``, before its ECO stage, was signed
off with the views and GDS of the tile of ``tile-signoff-3`` (the GDS merged
again with that tile, ``do-gds``)::

  signoff run signoff/cluster.toml -D variant=base -D tile=build/tile/results/asap7/tile/base -j 5 --record

It took 89 min, of which DRC was most (5,337 s). The verdict::

  FAIL  electrical   1 of 25 items passed, 858 s
  FAIL  slack        60 of 84 items passed, 861 s
          fail setup/func/SS: -0.58566 ns (at least 0), g_bank[3].u_bank/in_data[47]$_DFFE_PP_/QN to u_cfg/beat_q[47]$_DFFE_PP_/D; 135 of 12112 endpoints miss, by 52.53 ns in all
          fail hold/func/SS: -0.19424 ns (at least 0), u_cfg/uprog_data[1]$_DFFE_PP_/QN to u_seq/g_word[29].stored[1]$_SDFF_PN1_/D; 288 of 12084 endpoints miss, by 28.11 ns in all
  FAIL  equiv        5 of 6 items passed, 885 s
  FAIL  crossings    4 of 8 items passed, 1026 s
  PASS  lvs          7 of 7 items passed, 1112 s
  PASS  ir           2 of 2 items passed, 1599 s
  FAIL  rtl          4 of 6 items passed, 2056 s
  FAIL  sdc          36 of 39 items passed, 2195 s
  PASS  drc          3 of 3 items passed, 5337 s
  FAIL  levels       0 of 1 items passed, 0 s
  SIGNOFF FAIL cluster (not signed off): 22 passed; failed: equiv, rtl, crossings, slack, electrical, sdc, levels

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup, hold at SS (func)
     - -585.7 ps, -194.2 ps
   * - slew and capacitance over the limit, SS
     - 574 and 14 pins (worst ``u_cfg/_4666_/A2`` at 2.376 ns)
   * - power at the sweep
     - 190.9 mW, 178.9 mW of it in the macros
   * - static drop
     - 0.795% (5.56 mV), limit 2.1%
   * - clock skew, port skew, clock-pin slew
     - 255.4 ps, 209.6 ps, 53.5 ps
   * - utilization, placed cells
     - 65.1%, 29,787
   * - DRC
     - 0 judged markers on 225 of 1,125 windows

Causes and what was done:

* Slack and electrical come from routes that no repair reached: the route
  skips repair after global routing, and the read-back paths from the banks
  to ``u_cfg`` carry nets of over 100 fF. The ECO stage repairs slew, setup
  and hold on the routed database and was running at the end of the session.
* Equiv compared tile 0's 12 ``scan_in`` pins, which the stitch moves behind
  top segment A. With those pins held at 0 under ``[[inserted]]``, equiv
  passes 6 of 6 (``--only crossings,equiv`` on the same database).
* Crossings listed 347 crossings with no entry. With the synchronizers, the
  held MBIST results, both resets and the test-mode reset bypass listed,
  only the MBIST start is left: four bits of ``u_tap.ir_q`` are decoded
  straight into ``u_mbist_start_sync.first``. That is an RTL hazard (the
  decode can glitch when the register changes) and needs a ``tck`` register
  after the decode.
* Rtl finds 1,081 of 5,010 registers unmatched, led by register arrays
  (``read_tag`` of the banks, ``write_tag_delay`` of the sequencer) whose
  element names the netlist does not keep, and merged ``u_cfg`` registers.
  The fix is in the RTL and takes a new synthesis.
* Sdc read an output delay on ``scan_out`` outside shift, which the locked
  limits budget in shift only. With the port gated it is left unconstrained
  there (early sign-off of the gated database: sdc 39 of 39).
* Levels follows the tile's own verdict (FAIL in ``tile-signoff-3``).

The own checks that follow the sign-off gave: IR drop at 1.25 times the
power, 1.25 x (0.095% + 0.795%) = 1.112% against 3.0%, pass. Flat timing over both
routed netlists and the eight tile copies' parasitics (``make
check-flat-timing``, from this run's and ``tile-signoff-3``'s layouts) fails
in every mode on the same unrepaired paths, and passes the chain hops of
finding R8. After the hop search was made to start at registers (every
hop's worst path had started at ``scan_en`` through the new gate), shift
mode gave::

  flat_timing shift slow: hops tile to tile 84 paths, setup 0.0 hold 5100.5 ps
  flat_timing shift slow: hops top to tile 12 paths, setup 4529.7 hold 176.1 ps
  flat_timing shift slow: hops tile to top 12 paths, setup 4569.4 hold 5100.4 ps
  flat_timing shift fast: hops top to tile 12 paths, setup 4748.4 hold 69.7 ps

A setup slack of 0.0 is a hop into a lockup latch that is already open,
which borrows time. Outside shift the run reads setup -585.7 ps (slow) and
-111.0 ps (fast) and hold -194.2 and -168.5 ps, as sign-off does, and 12
unconstrained endpoints in capture and bist, the ungated ``scan_out`` ports
of this database; 12 or 13 more endpoints, bounded only by a maximum delay
from ``scan_in`` or ``rst_n``, are counted apart.
