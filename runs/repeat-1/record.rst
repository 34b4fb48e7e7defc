repeat-1: does routing repeat when the host changes?
====================================================

A clean ``make signoff`` of ``2455b37`` (flow inputs of ``ba648a2``) on
another host of this machine's kind, which has AVX-512, gave
``SIGNOFF FAIL mastic_ilv: 28 passed; failed: rebuilt``. Its synthesis,
placement, trees and both global-route stages gave backend-16's figures to
the digit, and from detailed routing on its layout differed (wire 736,320 um
against 736,271, setup +2.1 ps against +0.2 at func SS, worst hold +5.9 ps
against +4.7). The committed abstract and the six timing models then no
longer matched the ones it built. This record looks for the first stage
whose result changes with the host, on this host: an AMD EPYC (family 25,
model 1) with AVX2 and FMA and no AVX-512, OpenROAD 26Q2.

What changes with the processor
-------------------------------

The tools pick machine code by processor in one place only. The OpenROAD
binary (``/usr/local/bin/openroad.bin``, sha256 ``612d115f42d6b5f4...``)
holds no AVX, AVX-512 or FMA instruction, so its own arithmetic is the same
on every x86-64 host. The C math library (glibc 2.41, ``libm.so.6``
``210e35f5770639fc...``) chooses each function's code when it is loaded:
an FMA version where FMA and AVX2 are usable, and SSE2 code otherwise. It
holds no AVX-512 code. A host with AVX-512 has FMA and AVX2, so it runs the
same math code as this one. The choice does change results: a loop of two
million ``exp``, ``log``, ``pow``, ``sin`` and ``atan`` calls hashed to
``f3abaeef8447c125`` with the FMA code and to ``cca48ce8aa3dae82`` with
``GLIBC_TUNABLES=glibc.cpu.hwcaps=-AVX2,-FMA``, which holds glibc to SSE2.
The string and memory functions of ``libc.so.6`` also choose by processor
(this one has AVX-512 versions of them), but they give the same bytes
whatever code they run.

Runs
----

Detailed routing started from one database, backend-17's
``5_1_global_route_shift.odb``, with the stage's own commands
(``flow/scripts/detail_route.tcl``) at 14 threads, through two router
iterations (``-droute_end_iter 1``), and wrote DEF and a database. Global
route (``flow/scripts/global_route.tcl``, with its electrical, setup and hold
repairs) started from backend-17's ``4_cts.odb`` in a worktree of
``ba648a2``. A result is compared by the sha256 of its DEF without the
header lines, and for global route of the guides too (``write_guides``),
since two databases with equal contents need not be equal files: backend-16's
and backend-17's ``5_1_global_route.odb`` differ as files, and their DEF and
guides are equal.

.. list-table::
   :header-rows: 1

   * - Run
     - Conditions
     - Markers after iteration 0, 1
     - Result
   * - base1
     - detailed routing, 14 threads, beside base2
     - 43,971, 7,764
     - DEF ``a85cec4a25e08dbf``, database ``280fdfa02949ba6c``
   * - base2
     - the same, at the same time
     - 43,971, 7,764
     - the same DEF and the same database file
   * - mixed
     - detailed routing, SSE2 math code (``GLIBC_TUNABLES`` as above),
       address randomization off (``setarch -R``), 14 threads on 6 cores
       (``taskset -c 0-5``) beside a 14-thread flow run
     - 43,971, 7,764
     - the same DEF and the same database file
   * - grt-mixed
     - global route with repairs, the same three changes (cores 6 to 11)
     - not applicable
     - DEF ``10b40182a86e00da`` and guides ``ca3f60aed59ec04e``, equal to
       backend-17's; the same slack after repair (setup -0.8 ps at SS, hold
       +10.5 at SS and +9.2 at FF)

backend-17's own detailed routing, in a full run, counted the same markers
after its first two iterations (43,971 and 7,764).

What this shows
---------------

On this host, global route and detailed routing give the same result when
the math library runs other code, when addresses move, and when the 14
threads are scheduled on fewer, loaded cores. The flow's stages up to
placement repeat across runs too (backend-16 and backend-17, and the CI runs
of ``59d40df`` and ``9fa7cac``, whose netlist and placed databases equal
backend-17's file for file, with other loads on the machine).
So no cause that this host can produce makes the router's result depend on
the host, and the difference of the other host is not found here. The math
library, the only code that changes with the processor, takes the same path
on both hosts, and changing it did not change a routed or globally routed
layout. What is left between the hosts is outside the flow's files: the
installed binaries and libraries (their checksums are above, to compare on
another host) and the processor's own results for the same instructions.

The flow holds the thread count (14, in the Makefile) and writes the views
at 4 threads. No setting of the flow was found that makes the router repeat
across hosts, so none was changed. The abstract no longer depends on the
router at all: since ``5dadb84`` it obstructs every M7 track that the block
may use over the die's height, and leaves every reserved track free, so that
it follows only the outline, the track grid, the reservation and the supply
pins. Written from backend-17's, backend-18's and backend-19's final
databases, three differently routed layouts, it is the same file. The
timing models still follow the routed layout, and a rebuild on a host whose
routing differs will not match them within signoff's 1%.

Not done
--------

No run was made on a host with AVX-512, so the difference seen there was
not reproduced, and the first differing stage on that host is known only
from its figures (global route equal to the digit, detailed routing not).
Detailed routing was compared after two of its iterations, not after all
24. ``signoff`` was not run on any of these databases.

Commands
--------

Detailed routing (``ITERS=1``, ``OUT`` the run's name, ``IN_DB`` the
global-route database)::

    source flow/scripts/settings.tcl
    read_db $::env(IN_DB)
    read_libraries SS
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
    detailed_route -droute_end_iter $::env(ITERS) -verbose 1
    write_def $::env(OUT).def
    write_db $::env(OUT).odb

run as ``THREADS=14 openroad -threads 14 -no_splash -exit dr.tcl``, and for
mixed under ``GLIBC_TUNABLES=glibc.cpu.hwcaps=-AVX2,-FMA taskset -c 0-5
setarch -R``. Global route as the flow runs it, ``FLOW_DIR=DIR THREADS=14
openroad -threads 14 -no_splash -exit flow/scripts/global_route.tcl`` with
``DIR/4_cts.odb`` backend-17's, under the same three changes. The
comparison: ``grep -v -E '^(#|DATE|VERSION)' run.def | sha256sum``.
