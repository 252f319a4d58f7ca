r06: walker request skid, second top route
==========================================

Two top runs after r05, both with the port-buffer fix of commit 47e55d2.
The first (``make top-final`` at commit 4949b31's netlist, 12 threads)
routed globally and was stopped for the RTL fix below; the second
(walker skid register, commit 9d6a8ea, 12 threads) reached detailed
routing and was killed by the kernel's out-of-memory handler. Figures are
the flow's, at SS with estimated parasitics, and not sign-off's.

First run. The global route converged to no overflow, which confirms the
r05 diagnosis: the congestion had come from the walker packet's port
buffers. Repair at global route left -58.9 ps, all of it on one path
family:

.. code-block:: text

   550.0 1046.9 ^ input external delay
     6.9 1053.9 ^ walker_req_ready (in)
    ...  (OA21, OR5, OR2, NAND2 through the miss queue's pick)
    13.4 1431.0 v _82659_/Y (NOR2x1_ASAP7_75t_SL)
         1431.2 v u_walker.request_q[44]$_SDFFE_PP0P_/D
   -62.2 slack (VIOLATED)

``walker_req_ready`` enabled the output register and, through
``walk_ready``, the miss queue's selection of the next walk, whose result
came back to the same register. The walker interface now has a skid
register behind its output register; the upstream sees only whether the
skid register is empty, and the input reaches just the two registers. The
bench (12 of 12, 2.62 lookups a cycle), coverage and mutants passed with
it at both levels before the change was committed.

.. list-table::
   :header-rows: 1

   * - Figure (top, SS)
     - r05 netlist
     - with the skid register
   * - flops
     - 12,263
     - 12,343
   * - placed WNS, ideal clocks
     - -0.8 ps
     - +4.1 ps
   * - WNS after the tree stage
     - -62.2 ps (TNS -9,124 ps)
     - +10.6 ps (TNS 0)
   * - hold after the tree stage, FF
     - +8.0 ps
     - +7.7 ps
   * - WNS and hold after repair at global route
     - -58.9 ps, +10.0 ps
     - +10.9 ps, +10.0 ps
   * - bank clock pins
     - 269 to 270 ps
     - 269 to 270 ps

Second run. Detailed routing began with 19,958 violations after its first
pass and used 31 GB. A clean-clone CI run and a bank sign-off run started
beside it took the machine's 47 GB, and the router was killed in its
second pass. The route was started again alone; its result is not part of
this record. The lesson for the flow: a top route is run with nothing
else of size beside it.
