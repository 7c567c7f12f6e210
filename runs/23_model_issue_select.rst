Run 23: the pipeline model with release 1.3's issue select
==========================================================

Release 1.3 changed the slice's issue select (specification, Slice data flow): the replay wins over
an in-order decision, unless the decision lost to a replay at the last issue, and the replay's pick,
read and replay registers hold while that decision goes first. The pipeline model still let the
replay win every time, so no state of it had the decision go first or the replay stages hold for it.

Change
------

Commit 0110e71 gives ``model/ght_pipeline.m`` the plan's select: a register that records an issue
won by a replay while an in-order decision waited, the decision going at the next issue, and the
replay register holding, with the read and pick registers behind it. A new check says that an
in-order decision loses to a replay at most once, and two covers show the decision going first while
a replay waits and the replay entering on a later edge. The setting ``ARRIVAL_AFTER_LOSS`` turns the
rule off, and the new mutant ``mutant_replay_always_first`` does so.

``make model`` had done nothing in the project's ``Makefile``: the include of ``model/model.mk`` was
commented out, and the folder ``model`` satisfied the goal. The include is now in place.

Result
------

``make model`` and ``make model-mutants`` in a clean clone of commit 0110e71 (four threads for the
models, one for each mutant)::

   model ght_pipeline
       cover "in-order decision goes first while a replay waits" hit 23592 times
       cover "replay enters the issue register after an in-order decision went first" hit 55428 times
       cover "replay enters the issue register four cycles after its predecessor" hit 170280 times
       cover "successor in order through the bypass" hit 42252 times
       cover "replay and in-order arrival compete for the issue register" hit 78378 times
       cover "replay held while the issue register is full" hit 6942 times
       cover "early miss retried to keep the reserve" hit 37986 times
       563804 states, 5286860 rules fired in 73s.
   mutant mutant_replay_always_first failed as expected
       Assertion failed: ... in-order decision lost to a replay twice
       358500 states, 3225976 rules fired in 38s.

.. list-table::
   :header-rows: 1

   * - Model
     - Select
     - States
     - Time
     - Result
   * - ``ght_pipeline``
     - replay always first (before)
     - 513,518
     - 81 s
     - no error, 5 covers reached, liveness proved
   * - ``ght_pipeline``
     - release 1.3 (run 23)
     - 563,804
     - 73 s
     - no error, 7 covers reached, liveness proved
   * - ``ght_messages``
     - unchanged
     - 2,025,616
     - 42 s
     - no error, 4 covers reached

Every check held, the order at the issue register among them, so the model found no counterexample
and the RTL and layout stay as signed off in run 22. The other five mutants still fail with their own
messages (``mutant_no_write_ready`` now after 196,326 states). The earlier figures are those of the
model-checking note before this change, run on a machine with other jobs.

Not checked: the model has no link ingress, so the passing of release 1.3 and the ``HASH`` refusal
are outside it (design review, Review of release 1.3's rules).
