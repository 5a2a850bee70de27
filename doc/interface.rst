Tallapoosa-SD interface
=======================

This is everything that you can see at the block's pins, complete enough to
verify the block from. Bit 0 is the least significant bit of every field. All
ports are synchronous to the rising edge of ``clk`` except ``rst_n`` and
``bist_start``.

Ports
-----

===============  ====  =====  =====  ============================================
Port             Dir   Width  Edge   Use
===============  ====  =====  =====  ============================================
``clk``          in    1      north  the only clock
``rst_n``        in    1      north  asynchronous, active low
``qr_valid``     in    1      west   QR beat valid
``qr_data``      in    128    west   QR beat
``qr_ready``     out   1      west   QR beat taken when valid and ready are high
``pri_valid``    in    1      east   prior beat valid
``pri_data``     in    192    east   24 prior LLRs
``pri_first``    in    1      east   first prior beat of a pass
``pri_tag``      in    8      east   restart, window and pass of the priors
``pri_ready``    out   1      east   prior beat taken when valid and ready are high
``llr_valid``    out   1      east   output beat valid
``llr_data``     out   192    east   24 extrinsic LLRs, or a pass header
``llr_echo``     out   1      east   the beat is a pass header
``llr_last``     out   1      east   last LLR beat of a pass
``llr_ready``    in    1      east   output beat taken when valid and ready are high
``test_mode``    in    1      south  static, high in scan modes
``scan_en``      in    1      south  static in each mode, high in shift
``scan_in``      in    24     south  scan chain inputs
``scan_out``     out   24     south  scan chain outputs
``bist_mode``    in    1      south  static, selects the BIST collars
``bist_start``   in    1      south  asynchronous, a rising edge starts BIST
``bist_done``    out   1      south  BIST finished
``bist_fail``    out   34     south  sticky fail bit per macro
===============  ====  =====  =====  ============================================

Every valid/ready port follows the usual rules. The sender holds a beat until
it is taken, and ``valid`` does not wait for ``ready``. ``qr_ready`` and
``pri_ready`` come from flops and may fall while ``valid`` is low. The block's
``llr_valid`` never falls and ``llr_data`` never changes before the beat is
taken.

QR stream
---------

``qr_data[127:124]`` holds the beat type. Bits that a type does not use are
reserved and should be zero; the block ignores them.

=====  =============  ====================================================================
Type   Beat           Contents
=====  =============  ====================================================================
1      configuration  the fields below
2      R first half   R reals 0 to 7 in [95:0] (real i at [12i+11:12i]); [96] window start
3      R second half  R reals 8 to 15 in [95:0] (real 8+i at [12i+11:12i])
4      vector         y levels 0 to 7 in [111:0] (level l at [14l+13:14l])
other  (none)         dropped and reported
=====  =============  ====================================================================

A window is a start beat (an R first half with bit 96 set) and then groups,
each an R first half, an R second half and up to eight vectors. The start beat
is the first half of group 0. Vector v of the window uses the R of group
v / 8.

Configuration packet
~~~~~~~~~~~~~~~~~~~~

=======  =======  ========================  ===========================================================================
Bits     Field    Legal                     Value in effect
=======  =======  ========================  ===========================================================================
[1:0]    passes   1 to 3                    0 gives 1
[14:4]   length   8 to 1024, multiple of 8  under 8 gives 8, over 1024 gives 1024, else rounded down to a multiple of 8
[19:16]  shift    0 to 11                   12 to 15 give 11
[20]     half     0, 1                      as given
[30:24]  clip     1 to 127                  0 gives 1
[35:32]  restart  0 to 15                   as given
=======  =======  ========================  ===========================================================================

A configuration packet is taken at any time, also between reset and the first
start. It replaces the next configuration at once, so a later packet replaces
an earlier one that no window has used. At each window start the next
configuration is copied into the window's bank and stays in force for that
window. A window with no new packet keeps the configuration of the window
before it. After reset the next configuration is passes 1, length 1024, shift
0, half 0, clip 127, restart 0.

The restart number is the system's tag for the block's life since its last
reset. After every reset of the block alone, the system sends a configuration
packet with a new restart number before the first start. The block copies it
into each pass header, and the decoder copies it into ``pri_tag``, so that
priors owed from before the reset are discarded.

Window framing
~~~~~~~~~~~~~~

Windows are framed by the start flag. The rules below give, for each beat
type, what the block does. "Open" means that a window is loading. Errors are
kept per window and reported in every pass header of that window.

=====================  =========================================================
Beat                   Action
=====================  =========================================================
start                  Closes the open window (see below). Waits until a bank
                       is free. The port takes the start and one more beat,
                       and ``qr_ready`` then stays low until a bank is free.
                       Opens a window in that bank with the next
                       configuration and takes the beat as the first R half
                       of group 0.
R first half           If no window is open, dropped (orphan). If the window's
                       vector count v is not a multiple of 8, dropped (frame).
                       Otherwise held as the first half of group v / 8. A
                       first half already held is discarded (frame).
R second half          If no window is open, dropped (orphan). Without a held
                       first half, dropped (frame). Otherwise the R of group
                       v / 8 is written. If that group already had an R, the
                       new one replaces it (frame).
vector                 If no window is open, dropped (orphan, or long if the
                       window before it closed at its length). If group v / 8
                       has no R, dropped (frame). Otherwise written as vector
                       v. Written or dropped, a vector discards a first half
                       that is held (frame).
configuration          Taken as above. It does not disturb the open window.
other type             Dropped (frame if a window is open, else orphan).
=====================  =========================================================

While a bank is free the port takes a beat every cycle, but for one cycle
after a start that closes a window.

A window closes when its vector count reaches its length L, or at the next
start. A start that closes a window holding fewer than L vectors sets its
short error, and the window runs with the vectors it has. A start that finds
an open window with no vector restarts the load in the same bank, and the
empty window produces no output. Errors found while no window is open (orphan
and long) are reported in the next window's headers. After reset no window is
open, so R and vector beats are dropped until a start.

A few cases follow from these rules and are stated to settle them. A start
that finds a first half held discards it without an error, and so does a start
after a group that has an R and no vector. A configuration packet or an
unknown beat between the two R halves leaves the held first half in place. A
load restarted by a start in an empty window keeps the errors found so far and
takes the next configuration as it stands at the second start; the empty
window takes no window number. A window still loading produces nothing until
it closes.

Priors
------

``pri_data`` holds 24 signed 8-bit LLRs in the same order as ``llr_data``
(LLR i at [8i+7:8i]). ``pri_tag`` is ``{restart[3:0], window[1:0], pass[1:0]}``
and carries the restart number, window number and pass number of the pass
header whose LLRs produced these priors. Priors for pass p+1 therefore carry
pass p. ``pri_first`` marks the beat for vector 0.

The block takes priors for one target pass at a time: the earliest pass, in
issue order, that needs priors (pass 2 or 3), whose producing pass has started
and whose priors are not all taken. For that target the block expects beats
for vectors 0 to n-1 in order.

============================================  ==================================
Beat                                          Action
============================================  ==================================
tag equal to the target's, first beat         taken as vector 0 if
with ``pri_first``                            ``pri_first`` is high; otherwise
                                              discarded
tag equal to the target's, later beat         taken as the next vector if
                                              ``pri_first`` is low; a beat
                                              with ``pri_first`` high is
                                              discarded
tag of a pass whose priors are all taken      discarded
any other tag, or no target                   discarded
============================================  ==================================

A discarded beat is taken (``pri_ready`` high) and has no other effect. A
prior for vector v of pass p+1 is taken only after pass p has read vector v,
and pass p+1 issues vector v only after its prior is written. Until then the
beat waits in the port's skid buffer, which holds two beats. ``pri_ready``
stays high while one beat waits and falls once a second beat is held behind
it. A pass read and a prior write that meet on one prior macro in one cycle
are ordered read first. The write is done a cycle later, and the read sees
the old prior. Pass reads are at least eight cycles apart, so a write is
never deferred twice. The deferred write keeps its place in the write
register, and the carry register before it takes a beat in that cycle only
if it is empty. A beat that cannot move waits at the head of the skid
buffer, and a beat that arrives behind it fills the skid entry, so
``pri_ready`` falls. Every beat taken is written exactly once, in the order
taken.

After a pause the port can take four beats back to back, because the skid
buffer and the write pipeline hold two beats each. In a longer run it takes
two beats in three cycles, which is more than the one prior in eight cycles
that the passes use. ``pri_ready`` then falls for one cycle at a time, or
two where a pass read defers a write (the bench's ``backpressure`` run shows
it).

Window numbers count modulo 4, so a tag repeats four windows later. A prior
that the decoder returns more than three windows late can therefore match a
later window, which the block cannot tell apart.

After a reset of the block alone, the decoder may keep sending priors that it
owed. They carry the old restart number and are discarded. The decoder need
not drop anything itself, provided that the system has sent a new restart
number.

LLR port
--------

Each pass sends a header beat (``llr_echo`` high, ``llr_last`` low) and then
one LLR beat for each vector of the window (``llr_echo`` low), the last one
with ``llr_last`` high. ``llr_data`` of an LLR beat holds LLR i at
[8i+7:8i].

=========  =============  ===================================================
Bits       Field          Value
=========  =============  ===================================================
[1:0]      window         window number, counted from 0 after reset, modulo 4
[3:2]      pass           1 to 3
[5:4]      passes         P in effect
[16:6]     length         L in effect
[27:17]    vectors        vectors in the window, 1 to 1024
[31:28]    shift          noise shift in effect
[32]       half           half-step in effect
[39:33]    clip           clip in effect
[43:40]    restart        restart number in effect
[44]       short          closed by a start before L vectors
[45]       long           vectors arrived after the window before it closed at L
[46]       frame          a beat of this window was out of order and dropped
[47]       orphan         R or other beats arrived while no window was open
[191:48]   (zero)
=========  =============  ===================================================

The output queue holds 24 LLR beats. ``llr_ready`` may be low for any time.
The block stops issuing when its credits run out and loses nothing.

Throughput
~~~~~~~~~~

With data, priors and credits there, the block delivers one LLR beat every
eight cycles, across pass and window boundaries. Passes of fewer than five
vectors, which only windows closed short have, can leave gaps, because issue
waits for room in the header queue (specification, section Latency and the
output queue). While a window's passes run, the next window loads into the
other bank, so its first vector can issue in the slot after the last vector
of the window before. The bench figure
``cycles_per_vector`` is measured over three back-to-back 1,024-vector windows
of three passes each, each with its own configuration, from the first
accepted LLR data beat to the last, divided by the number of data beats less
one. The decoder holds ``llr_ready`` low in random bursts and returns each
prior a fixed delay after the LLR that it depends on. The limit is 8.0.

Reset
-----

``rst_n`` is asynchronous and active low, and must stay low for at least four
cycles of ``clk``. The internal reset takes hold at most four cycles after
``rst_n`` falls and ends at most four cycles after it rises.

=============================  ================================================
While and after reset          Behaviour
=============================  ================================================
internal reset active          ``qr_ready``, ``pri_ready``, ``llr_valid`` and
                               ``bist_done`` are low and ``bist_fail`` is zero
between ``rst_n`` falling and  beats may still be taken; they are lost
the internal reset
ready outputs after reset      ``qr_ready`` and ``pri_ready`` rise on the
                               first edge after the internal reset ends, at
                               most five cycles after ``rst_n`` rises, unless
                               ``bist_mode`` is high
first cycle with ready high    a beat is taken normally; no window is open
after reset                    and the next configuration is the default
window number                  restarts at 0
beats in flight on ``llr_``    lost; a beat that was valid is withdrawn
=============================  ================================================

The block has one clock, so its reset is the only reset. A reset of the block
alone leaves the decoder running, and the restart number covers that case.

BIST
----

Set ``bist_mode`` high with the block idle, then raise ``bist_start``. The
controller runs March C- over all 34 macros, then raises ``bist_done`` and
holds it until the next start or reset. ``bist_fail[i]`` is set if macro i
returned a wrong word and stays set until the next start.

============  ===================================================
Macro index   Instance
============  ===================================================
0 to 15       ``u_vector_buffer`` bank b, row r, word w: 8b + 2r + w
16 to 21      ``u_rmatrix_buffer`` bank b, word w: 16 + 3b + w
22 to 33      ``u_prior_buffer`` row r, word w: 22 + 3r + w
============  ===================================================

``qr_ready``, ``pri_ready`` and ``llr_valid`` are low from the first clock
edge after ``bist_mode`` rises, and a beat that the block takes at that edge
is lost. A ``bist_start`` edge while a run is going on is ignored, and so is
one while ``bist_mode`` is low. If traffic was in flight when ``bist_mode``
rose, it is lost. After a BIST run the memory contents are undefined, and you
must reset the block before functional use. ``bist_mode`` raised and lowered
with the block idle and no run leaves the block as it was.

``bist_start`` passes a two-flop synchronizer, so a run starts two or three
cycles after the edge. Hold ``bist_start`` high for at least three cycles. A
``bist_start`` that is still high when a reset ends starts no run; it must
fall and rise again.

Test modes
----------

``test_mode``, ``scan_en`` and ``bist_mode`` are static within a mode and are
not registered. In ``shift`` mode ``test_mode`` and ``scan_en`` are high,
every clock gate is open, and the macros' chip enables are off. The 24 scan
chains each start at ``scan_in[i]`` and end at ``scan_out[i]``. A chain
inverts its data on each flop (the ASAP7 scan flop has only an inverting
output). In ``func`` and ``bist`` modes ``test_mode`` and ``scan_en`` are low.
In ``shift`` the registers hold scan data, so reset the block before
functional use.

Where requests meet
-------------------

==============================================  ==================================
Case                                            Outcome
==============================================  ==================================
prior write and pass read on one prior macro    read first, write one cycle later
window start while both banks are busy          start and one more beat taken, then
                                                ``qr_ready`` low until a bank is free
second configuration while one is pending       the later one replaces it
configuration between reset and first start     taken, in force for window 0
prior beat with the wrong tag                   discarded
prior beat without ``pri_first`` at vector 0    discarded
prior beat with ``pri_first`` after vector 0    discarded
BIST start while running                        ignored
BIST start with traffic in flight               traffic lost; reset required
any port during internal reset                  ready and valid outputs low
==============================================  ==================================
