Runs
====

This folder keeps the history of the layout runs of boreray-dpc. Every run that decided something gets a row in the table below and a short record of its own, failed runs too. The table gives the figures of each run at the last stage it reached, so that you can see at a glance how a level moved from one change to the next.

Table of runs
-------------

Times are in ps at the slow corner (SS) for setup and at the fast corner (FF) for hold, as the flow's stage report or the sign-off report gives them. TNS is the sum of the negative setup slacks. Overflow is the global router's total overflow, and DRC is the number of markers that the detailed router's check leaves. Area is the standard-cell area in um2, macros left out. A figure that rests on a typical-only SRAM view or on an abstract of a partition is an estimate, and its row says so in the record.

========== =========== ============ ========= ========= ========= ========== ===== ========= =========================
record     level       stage        WNS (ps)  TNS (ps)  hold (ps) overflow   DRC   area      note
========== =========== ============ ========= ========= ========= ========== ===== ========= =========================
\          dpc_bank
\          dpc_walker
\          boreray_dpc
========== =========== ============ ========= ========= ========= ========== ===== ========= =========================

Run records
-----------

Name a record after the level and what the run tried, for example ``dpc_bank_tag_path.rst``, and add its row to the table when you add the file. A record is short. It contains:

- The title, naming the level and the change that the run tried.
- What was run: the commit, the make target or the sign-off command with its options, and the stage that the run reached.
- What failed: the failing paths, or the lines of the sign-off report, quoted as they were printed, a few lines each.
- The diagnosis, in a paragraph or two: the cause, with the figures that show it.
- The fix that followed, or the reason why there was none.
- A table of the main figures before and after the change.
- What failed or went unchecked in the run, and what rests on an estimate.

A record states only what was run and read. When a check could not run, the record says so, and the run counts as failed for that check.
