Control port across a core reset
================================

Release 1.4's control port could accept a table access, or a read of
STATUS or a count, at a clk_cfg edge at which the core's synchronized
reset already acted. pmr_regs registers the three readies one clk_cfg
cycle before the handshake, from port_free, which read core_rst_n, the
second and last stage of the core's reset synchronizer. The ready taken
at the clk_cfg edge before the core's reset asserted was still high at
the next clk_cfg edge, which was the core's first reset edge or the one
after it. A table write accepted there completed with SLVERR and still
wrote the table; a STATUS or SAT_COUNT read returned the reset values.

Fix
---

eco/reset_rtl.patch, applied by ``make src`` to a copy of the locked RTL
in build/src, gives the core's synchronizer four stages and feeds
port_free from its second stage (core_rst_early_n), two core cycles ahead
of the stage that resets the core's logic. A ready at clk_cfg edge ``E``
is registered at ``E - 2`` from the early stage as it stood after
``E - 3``, which holds rst_core_n as sampled at ``E - 4``. The core's logic
at edge ``E`` sees the fourth stage as it stood after ``E - 1``, which
holds the same sample. So a ready is low at exactly the clk_cfg edges at
which the core is in reset, from ``k + 4`` to ``j + 3`` for a reset first
sampled low at ``k`` and high again at ``j``. The readies themselves keep
release 1.4's timing; the core's reset moves two edges later.
pmr_sequencer and the clk_cfg synchronizer are unchanged.

The testbench's new ``+test=reset_port`` offers a table write, a table
read, a STATUS read and SAT_COUNT accesses at every edge from ``k - 4`` to
``k + 3`` on both clk_cfg phases. Built with release 1.4's RTL and the
patched model and bench, it fails with four errors, such as::

   ERROR edge 9865: reset_port: STATUS read accepted at k + 3 returned its reset value 0x00000001 instead of 0x00000013, so the port took it while the core's reset acted

and it passes on the patched RTL. doc/verification.rst (Resets across a
table access) gives the responses that the bench requires and the copies
of the RTL that it was seen to reject.
