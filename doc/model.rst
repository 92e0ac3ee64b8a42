Protocol models
===============

The ordering and replay rules of the bank's miss path and of the fill link are
checked with two small Murphi models before the RTL is written. The message
model, ``model/fill_link.m``, follows lookups, MSHRs, fill requests, the L2, the
return buffer with its credits, invalidate-all and a core reset as messages that
arrive in any order. The pipeline model, ``model/bank_pipeline.m``, steps one
bank cycle by cycle through the request register, tag read, compare and data
stages with its tables, and is checked in both revisions of the fill-write
collision. Both are explored exhaustively by Rumur at the smallest sizes at
which requests collide.

Running the models
------------------

You need the Debian package ``rumur`` and a C compiler. The script installs
nothing and stops with a message if either is missing. Run it from the top of
the checkout::

    bash model/run.sh

``model/model.mk`` wraps the same command as ``make model`` for a makefile that
includes it. The models are not run in CI.

Each model is translated to C, compiled with ``cc -std=c11 -O2 -mcx16`` and run
on two threads under a limit of 300 seconds. Output goes to ``build/model``
(``MODEL_BUILD`` moves it), with one log per run. The script prints every
cover count, the states explored and pass or fail for each run, and closes with
a line of the form ``10 passed, 0 failed``. It exits non-zero if any run fails,
runs past the limit or cannot be built.

Fill link model
---------------

One bank with one set of two ways sends fill requests through the top's request
register to the L2. The L2 returns them in any order, spending one of its two
credits for each and setting the error bit at will. Returns wait in the top's
two-entry return buffer and cross the fill bus, oldest first, when the bank is
ready. An entry that leaves the buffer sends one credit pulse back. A lookup
either hits, parks on the MSHR of its line, allocates a free MSHR, or waits for
one. A fill writes its tag and valid bit at once and its data later through the
fill write buffer, and a lookup of that way waits for the data. Software can
write invalidate-all whenever the status reads idle. A core reset can be
asserted once in any state, and the block and its L2 partner then leave reset
in either order.

A message that its receiver does not expect is an error: a fill for an MSHR
that waits for none, a fill that carries another line, a fill request for an
id or a line that is already outstanding, a credit for an L2 that holds two, a
return while the buffer is full or the block is in reset, and an answer for a
lookup that has had one.

.. list-table:: Checks of the fill link model
   :header-rows: 1

   * - Property
     - How it is checked
   * - No second fill request for a line with an MSHR
     - invariant over MSHRs, and the L2 rejects a duplicate line
   * - Every accepted lookup gets exactly one answer
     - an answer to a free slot is an error, and every state can drain to idle
   * - Credits stay between zero and two
     - L2 credits, pulses in flight and buffer entries add up to two in every
       state
   * - No old line after invalidate-all
     - data read by the L2 before the software's write is marked, and a lookup
       accepted after the status reads idle must never return it
   * - Ownership and data
     - a lookup returns its own line, a replay finds its line in its MSHR's way,
       and no line is in both ways
   * - No deadlock
     - Rumur's deadlock check, and a liveness property that every state can
       reach an idle link with every lookup answered

.. list-table:: Sizes of the fill link model
   :header-rows: 1

   * - Item
     - Size
   * - Lines, all in one set of one bank
     - 2, and 3 in a second run
   * - MSHRs
     - as many as lines
   * - Lookups in flight
     - 3
   * - Return buffer entries and credits
     - 2
   * - Core resets per run
     - 1

Two lines in two ways is the smallest size at which two fills to one set
collide. A fill can only find both ways held with a third line, so the second
run takes three lines and three MSHRs, and the cover for that case counts as
found at two lines. One reset per run is enough because the state after a reset
equals the start state, so every reachable state is also checked with a reset
in it. For the same reason the liveness property is checked without a reset to
escape by, in the states after it.

The model leaves out the other three banks, whose requests only share the
request register and the fill bus, the pipeline timing (a lookup reads tags and
data in one step), SRAM errors, the walker and the launch gate, and the lanes'
arbitration. The fill data of one fill is written before the next fill's tag in
this model. The pipeline model checks their overlap. The model also leaves out
a second invalidate-all written while the status reads busy, and the bank's
fill input register. A fill whose set has both ways held therefore waits at the
head of the return buffer and keeps its credit, where the block returns that
credit as the fill enters the bank.

Bank pipeline model
-------------------

Each clock edge moves the bank's request register, tag stage, compare stage and
data stage together. A fill takes the request register ahead of everything,
writes its tag and valid bit in the tag stage, and leaves its data in the fill
write buffer at the end of the compare stage. The buffer writes the data array
in the first cycle whose compare stage does not read it, at the earliest two
cycles after the tag write. A miss in the compare stage is compared with every
MSHR and with a fill in the tag stage. Parked requests become eligible when
their fill is accepted and replay ahead of new lookups, in any order among
themselves. The tables are the tag, valid and data arrays of both ways, the LRU
bit, the MSHRs, the miss queue (as the state of each requester) and the top's
return buffer. One stored tag can take a bit error at any time, after which it
never matches and the next lookup's syndrome check in the data stage clears its
valid bit.

``REVISION`` selects the handling of a lookup that hits the way whose data still
waits in the fill write buffer. In revision A the lookup is treated as a miss,
re-queued on the MSHR of its line, and the data is written in that cycle. In
revision B the request, tag and compare stages and the miss queue hold for one
cycle, the data is written, and the lookup reads the new line in the next
cycle. The script checks both.

.. list-table:: Checks of the bank pipeline model
   :header-rows: 1

   * - Property
     - How it is checked
   * - No lost request
     - every lookup in the pipeline is in exactly one stage, no request is
       queued on a free MSHR, and every state can drain to idle
   * - A line is never in both ways
     - invariant over the tags, ignoring a tag with a bit error
   * - Data returned is the line's data
     - the data stage compares the data read with the lookup's line, and a
       read of a way never written is an error
   * - No second fill request
     - an allocation for a line in the tags, from a colliding lookup or for a
       line with an MSHR is an error
   * - Progress
     - deadlock check, the liveness property above, and two bounds (below)
   * - Collision reachable
     - a cover that must be hit in each revision

.. list-table:: Sizes of the bank pipeline model
   :header-rows: 1

   * - Item
     - Size
   * - Lines, all in one set
     - 4
   * - MSHRs
     - 3
   * - Requesters, one lookup each
     - 4
   * - Return buffer entries
     - 2
   * - Tag bit errors per run
     - 1

Three MSHRs is the smallest count at which two installing fills hold both ways
while a third fill waits, and four lines the smallest at which a miss then
finds no free MSHR. A fifth requester took about three minutes a revision,
close to the limit, so the model stops at four.

The bounds are the tightest that pass at these sizes, found by lowering each
until the run failed:

.. list-table:: Progress bounds at the model's size
   :header-rows: 1

   * - Bound
     - Revision A
     - Revision B
   * - Fill data written after its tag write
     - 2 to 5 cycles
     - 2 to 5 cycles
   * - MSHR retired after its fill is accepted
     - at most 11 cycles
     - at most 12 cycles

Both bounds grow with the number of replays that can queue ahead of a fill's
own, so the specification should state them in terms of the miss-queue depth.
Revision B's worst case is one cycle longer because its hold also stops other
MSHRs' replays for that cycle. Its gain is in the first replay after a fill,
which the testbench measures.

The model leaves out the correct and align stages and the response queue,
because back-pressure there only stops new lookups, which the model already
offers at will. It also leaves out the lanes' round-robin (one input register
stands for all three), the fill request path (the L2 may return any time after
the allocation), invalidate-all, resets, L2 error bits and data errors, which
the fill link model or the testbench covers, and the fourth MSHR. Like the fill
link model, it has no fill input register in the bank, so a fill whose set has
both ways held waits at the head of the return buffer.

Decisions for the specification
-------------------------------

The models needed the following rules, which the specification must state.

#. An MSHR retires when its fill data has been written and no miss-queue entry
   refers to it. By then every lookup in the tag and compare stages has read
   the new tag. An address compare against those stages is not enough: it
   lets the MSHR retire before a revision A collision needs it, and a stream
   of hits to the line keeps it from ever retiring.
#. A miss that matches an MSHR still waiting for its fill parks on it. A miss
   that matches an MSHR whose fill has been accepted but not yet written is
   queued as a ready replay on it. This covers the lookup that read the tags
   before the fill's tag write and the revision A collision, which therefore
   never sends a fill request.
#. A miss that matches an MSHR whose data is already written has lost its line
   to a tag error. It does not park on that MSHR, waits until no MSHR holds its
   line, and then replays, which sends one new fill request.
#. A miss that finds no free MSHR waits in the miss queue and replays when one
   is free and no MSHR holds its line.
#. A way is held from the acceptance of its fill until its MSHR retires. The
   victim is an invalid way if one is free, else the LRU way, never a held way.
   A fill whose set has both ways held waits in the bank's fill input register,
   having returned its credit as it entered the bank. The fills behind it to
   that bank wait in the return buffer, keeping their credits.
#. The fill bus hands each bank its fills oldest first. A waiting fill can
   delay later fills for the same bank, never for long, because the held ways
   are released by replays that do not need the bus.
#. A fill is accepted without waiting for the fill write buffer. A fill in the
   compare stage makes no read, so the buffer always writes the older fill's
   data in that cycle, and fills can follow each other back to back.
#. In revision B the fill bus is not accepted during the hold cycle, and the
   data stage gets a bubble.
#. The syndrome clear of a tag error, in the data stage, can remove a line that
   a fill wrote one cycle earlier. Rule 3 makes this cost only a refetch. A
   fill's valid set wins over a clear in the same cycle. The specification may
   instead skip the clear for a way written since the read.
#. A fill with the error bit is installed poisoned, retires its MSHR like any
   fill, and every read of it returns err. It is not fetched again.
#. Both sides leave reset holding two credits, and the credit pulse register is
   reset with the core. The L2 partner drops every request outstanding at a
   core reset, so no fill returns for a request made before it. A fill request
   made before the partner leaves reset waits in the request register.
#. The requesters share the core reset. A lookup in flight at a core reset is
   dropped without an answer.
#. Invalidate-all stops new lookups from its start until the valid bits are
   cleared. Lookups already accepted go on and may allocate MSHRs, which it
   waits for too. Only a lookup accepted after the status reads idle is sure
   not to see a line filled before the last invalidate-all written. One written
   while the status reads busy is merged with the one in progress.
#. An invalidate-all written while the core is in reset is dropped, as the
   interface says. The model lets it start when the core leaves reset, which
   gives the same contents, because the reset has already cleared the valid
   bits. One in progress at a core reset ends with it, and the status then
   reads idle.

Results
-------

The runs below were made with Rumur v2025.02.02-1 and GCC 12.4, on two threads.
The whole script took 3 minutes 31 seconds.

.. list-table:: Model runs
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time
     - Result
   * - ``fill_link_2``
     - 122,044
     - 622,902
     - 5 s
     - pass, every cover hit
   * - ``fill_link_3``
     - 838,622
     - 4,319,537
     - 56 s
     - pass, every cover hit
   * - ``bank_pipeline_a``
     - 358,931
     - 841,848
     - 25 s
     - pass, 25,581 collisions
   * - ``bank_pipeline_b``
     - 314,880
     - 734,338
     - 20 s
     - pass, 34,747 collisions

To show that the checks can fail, the script also runs six copies of the models
with one rule broken, each on one thread so that its first error is repeatable.
Each must stop with the error given.

.. list-table:: Seeded faults
   :header-rows: 1

   * - Run
     - Broken rule
     - Error found
   * - ``fault_invalidate``
     - invalidate-all waits only for MSHRs whose fill has arrived
     - a lookup after invalidate-all returned a line filled before it
   * - ``fault_credit``
     - the block pulses two credits as it leaves reset
     - credits do not add up to two
   * - ``fault_victim``
     - the victim may be a held way (three lines)
     - a replay found its line evicted
   * - ``fault_collision``
     - revision A reads through a collision
     - a lookup read a way that holds no data
   * - ``fault_retire``
     - an MSHR retires before its fill data is written
     - a request is queued on a free MSHR
   * - ``fault_lost_line``
     - a miss on a lost line parks on its written MSHR (revision B)
     - a request is queued on a free MSHR

The fill link model passed at its first run. A seeded held-way victim then
went unnoticed at two lines, which is why it also runs at three. The pipeline
model failed for seven causes while it was written: twice on the retire rule,
twice on tag errors, twice on covers that its first version could not reach
(it stalled fills for the fill write buffer, which the design does not, and it
had three lines), and once on a check placed before the buffer write. Each is a
testbench scenario in ``tests/cases/model_scenarios.rst``. A cover that only one
revision could reach was also made common to both, which needs no scenario.
