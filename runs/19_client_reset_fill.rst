Client reset and the payload store's fill
=========================================

The interface, section Replacement signal, said that a switch leaves the
payload store's fill where a steady client would leave it, a client reset
included, and the specification's paragraph on the replacement generator
said that after the 36-cycle dither no switch adds an amount that depends on
the lanes' skews. Neither is true of a client reset, and both documents said
"locked" where the design takes marker lock. This record gives the run that
the documents' figures of a client reset come from and what was read to
name the lock. Only the documents changed: no RTL, constraint, flow or test,
and no layout was run.

The run
-------

The front chain's unit bench, as ``make units`` runs it in CI, at a697116
(release 2.4's RTL), both values of P, in a build folder of its own:

::

   BUILD=<folder> JOBS=2 bash tests/units/front/run.sh tb_front_chain

Both sizes passed, the broken model failed both, and each of the six pacing
mutants failed. The bench's seeds are fixed: its mean accounts at P = 2
equal, figure for figure, the final bench's table in the run record Pacing
independent of the lanes' skews, which was run on release 2.3's RTL.

Each span runs from one client part's marker group to the next and holds
one client reset of 32 to 72 ns. Its account is the blocks that the packer
accepted less the blocks that the client sent between the two groups, with
the own pace's excess over the client's rate taken out over the time in
which a stream was reset or out of marker lock. The account is how far the
span moved the payload store's fill from where a steady client would leave
it, before the Cm loop answers. The client reset rows of the bench's
summary, in blocks:

.. list-table::
   :header-rows: 1

   * - Profile
     - Resets
     - P = 2: mean, deviation, min, max
     - P = 1: mean, deviation, min, max
   * - zero skew
     - 400
     - -0.72, 8.87, -28.00, +19.03
     - -0.98, 8.88, -29.00, +19.03
   * - first set of the pacing measurements
     - 120
     - -0.85, 3.68, -8.53, +8.00
     - -0.89, 3.88, -9.77, +8.00
   * - second set, client at -100 ppm
     - 120
     - -0.23, 3.81, -7.78, +9.61
     - -0.35, 3.55, -7.78, +9.61
   * - random 1
     - 60
     - -0.36, 1.83, -5.76, +3.30
     - -0.31, 1.63, -3.02, +3.30
   * - random 2
     - 60
     - -0.40, 1.64, -4.22, +4.05
     - -0.60, 1.54, -3.71, +4.05

A single reset thus moved the fill by -29 to +19 blocks with the lanes
unskewed, whose blocks of a round arrive in the same cycle, and by less than
10 blocks either way on the four skewed profiles. At 66 bits a block and 128
bits a data word, 29 blocks are 15.0 words and 19 blocks 9.8 words. The
store's band for the framer's requests (specification, section Rates and
sizes) leaves 8.7 words to spare after the framer's swing, a round and the
loop's swing: 128 - 108 - 10.3 - 1. A single reset at zero skew can take
more than that, so the band is now stated for a steady client.

The means of the ten runs lie between -0.23 and -0.98 block a reset, within
the bench's limit of 2. Their standard errors are 0.2 to 0.45 block, so the
run does not show whether the mean depends on the skews or the client's
rate, and the documents do not say that it does. Why a reset moves the fill
was not traced.

Not run
-------

No bench at the mapper's ports measures a client reset's account: the locked
bench's ``resets`` run resets the client and passes, but counts no account. The fill that a stream's loss of marker lock
leaves was not measured either. Such a loss keeps the replacement at its own
pace until the stream is in marker lock again, as a client reset does, so
the interface no longer counts it among the realignments that leave the fill
where a steady client would; the bench's realignments are those on request
and after a round with markers on some lanes only, which keep every stream in
marker lock.

Which lock
----------

Each deskew lane takes its stream's ``am_lock`` (marker lock) through a
two-stage synchronizer into ``clk_core`` and flags the lane locked one cycle
later. The deskew control registers the AND of the twenty flags as
``all_locked``, which the replacement generator takes as the client's lock;
block lock does not enter it. The lane's write side also writes a block only
in marker lock. The documents now say "in marker lock" and "out of marker
lock" for these lines, and count the 36 cycles from the core's sight of the
last stream's marker lock, which comes a few cycles after the lock itself.
