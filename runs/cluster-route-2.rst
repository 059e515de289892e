Cluster repair after global routing
===================================

With global routing converged (``cluster-route-1``), the flow's repair on
global-route parasitics took 19 minutes in ``repair_design`` (493 buffers,
262 nets for slew, capacitance and long wires) and then found 727 hold
endpoints. Hold repair ran for 45 minutes, inserting buffers with an
incremental global route and a legalization after each batch, and stopped
improving::

  Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
        100 |       0 |     187 |            0 |    +0.0% | -37.221 | -2900.866 | u_seq/g_word[31].stored[1]$_SDFF_PN0_/SI
        490 |       0 |     118 |            0 |    +0.1% | -37.221 |  -678.226 | u_seq/g_word[31].stored[1]$_SDFF_PN0_/SI
        620 |       0 |     220 |            0 |    +0.1% | -37.221 |  -669.236 | u_seq/g_word[31].stored[1]$_SDFF_PN0_/SI

The worst endpoint is a scan input of a sequencer word register, whose
clock comes through that word's own clock gate, so the launching and
capturing registers of the scan path sit on differently gated branches.

The run was stopped. The cluster now routes with ``SKIP_INCREMENTAL_REPAIR``,
and ``repair_design`` and hold repair run in the ECO stage on the routed
database with its extracted parasitics (``scripts/eco_routed.tcl``), where
they are judged on the wires that sign-off reads.
