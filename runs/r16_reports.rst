R16: reports on release 1.1 for release 2.0
============================================

Release 2.0 changes the RTL for power and area, and each change needs its
reason from a report. This run makes those reports on the layout and RTL of
release 1.1 (commit ``9efdc79``, run R15): the workload power by class,
each macro's enabled cycles in the workload, and two censuses of the RTL's
registers, one of the registers that load on an enable of their own and one
of the registers that equal another or a constant from reset on. No layout
was built and no sign-off check was run again.

Power by class
--------------

``scripts/power_classes.py`` reads the power report of a whole sign-off run
(``make power-classes POWER_RUN=...``, default ``build/signoff/full``) and
sorts every instance into one class. It ran on the sign-off output of R15::

  power_classes: 290010 instances in power/instances.tsv, sign-off's power_mw 297.264
  class                            cells  internal switching   leakage  total mW
  macros, stated power                34                                  96.000
  macros, clock-pin energy            34   128.095     0.000     0.000   128.095
  macros, other Liberty power         34     0.049     0.017     4.383     4.448
  flops                            31802    33.270     3.045     0.113    36.428
  clock buffers                     1823     5.499    10.018     0.071    15.587
  clock gates                         69     0.052     0.004     0.000     0.056
  logic                            62020     5.878     5.222     0.116    11.216
  inverters                        30775     0.626     3.346     0.034     4.006
  buffers                          10443     0.459     0.953     0.014     1.427
  fill, decap and taps            153044     0.000     0.000     0.000     0.000
  power_classes: PASS, 290010 instances in 10 classes, total 297.264 mW equal to power_mw 297.264 mW

=================================  =========  ==========  ========
Class                              Instances  Power (mW)  Share
=================================  =========  ==========  ========
macros, stated power               34         96.0        32.3%
macros, clock-pin energy           34         128.1       43.1%
macros, leakage and other pins     34         4.4         1.5%
**macros**                                    **228.5**   76.9%
flops                              31,802     36.4        12.3%
clock buffers                      1,823      15.6        5.2%
clock gates                        69         0.1         0.0%
logic                              62,020     11.2        3.8%
inverters                          30,775     4.0         1.3%
buffers                            10,443     1.4         0.5%
**standard cells**                            **68.7**    23.1%
**total, sign-off's power_mw**                **297.3**   100%
=================================  =========  ==========  ========

Sign-off's power check runs the ``workload`` run on the final netlist with
the typical corner's parasitics, and its ``power/instances.tsv`` gives each
instance's internal, switching and leakage power. The table sums to
201.264 mW. The other 96.000 mW of ``power_mw`` is ``power.macro_mw`` of the
locked limits (3 mW for each of the 28 ``fakeram_256x64`` and 2 mW for each
of the 6 ``fakeram7_128x64``), which sign-off adds to each macro instance on
top of its Liberty power and does not write into the table. The script reads
the stated power from the sign-off configuration and adds it the same way.

Each macro's Liberty power is 3.90 mW. Its clock pin takes 1.345 pJ on every
rise and every fall, at any slew and whatever ``ce_in`` holds. The run's
activity gives each of the 34 macro clock pins 2.80 transitions a nanosecond
(two in every 714 ps cycle), so each macro's clock pin takes 3.7675 mW and
all 34 take 128.1 mW. The script takes the energy from the macro Liberty
files of the run and the toggle rate from its activity, so a gated macro
clock will show there. The rest of the macro line is leakage (128.9 uW a
macro, 4.38 mW in all) and 0.07 mW on the data, address and enable pins and
the outputs.

The standard cells are sorted by the kit's cell family and by the two groups
that sign-off's power run lists in ``power/clocks.log``: the registers, and
the instances that drive a clock. On the clock network sit 1,823 buffers
(most of them ``BUFx6f`` to ``BUFx12f``, no inverter) and the 69 ``ICGx1``
clock gates. The flops are the 31,802 scan flops. Logic holds the 183 tie
cells, and the buffers off the clock network hold the hold buffers. The
classes agree with sign-off's own group figures of the same run: flops with
``sequential_power_mw`` (36.428), clock buffers and gates with
``clock_power_mw`` (15.643), logic, inverters and buffers with
``combinational_power_mw`` (16.650), and the three macro lines with
``macro_power_mw`` (228.543).

Of the flops' 36.4 mW, 33.3 mW is internal power. Of the clock buffers'
15.6 mW, 10.0 mW is switching power on the tree's nets.

The script reads the final DEF as well, and checks it by its SHA-256 against
the inputs that ``report.json`` lists. It fails on a line that it cannot
parse, a table that ends inside a line, a cell of no known family, an
instance whose family disagrees with its sign-off group, an instance of the
DEF that the table lacks or that has another master there, a macro without
stated power, Liberty clock energy or clock activity, and a sum more than
1 uW from ``power_mw``. ``make power-classes-bad`` runs it on three copies of
the report and passes only if each fails::

  power_classes: FAIL, instances.tsv lacks 90000 instances of the DEF and has 0 that it lacks, first _176119_
  power-classes-bad: PASS, the cut table was refused
  power_classes: FAIL, build/power_classes_bad/torn/power/instances.tsv: the last line has no line end, so the file is cut short
  power-classes-bad: PASS, the torn table was refused
  power_classes: FAIL, unknown cell DLYx2_ASAP7_75t_R (_128794_)
  power-classes-bad: PASS, the unknown table was refused

The first copy lost the table's last 90,000 lines, the second its last 100
bytes, and the third has one ``INVx1_ASAP7_75t_R`` renamed to a cell that the
kit does not have.

Macro enables in the workload
-----------------------------

The bench was built as ``make bench`` builds it, with the enable check
compiled in, at commit ``4b124e6``, whose RTL and bench equal those of
``9efdc79``. Only the ``workload`` run was run, in 12 s (the build took
13 minutes on 2 threads)::

  [cycle 75572] workload: 3 windows, 9216 LLR data beats from cycle 1456 to 75171
  FIGURE cycles_per_vector 7.999
  enable check: vector buffer, 16 macros, 75571 cycles checked, 12032 with an access
  enable check: R buffer, 6 macros, 75571 cycles checked, 9558 with an access
  enable check: prior buffer, 12 macros, 75571 cycles checked, 12276 with an access
  enable check: every macro was read and written in functional mode
  enable check: 0 violations
  BENCH PASS

A macro's chip enable is high for exactly one read or one write, so its
enabled cycles are its reads and writes. The share is of the run's 75,572
cycles, which are also the cycles of sign-off's power run (53,958 ns at
714 ps). Every macro of a group has the same counts.

=========================  ==========  ======  ======  ===============  =====
Macros                     Windows     Reads   Writes  Enabled cycles   Share
=========================  ==========  ======  ======  ===============  =====
vector bank 0 (0 to 7)     0 and 2     1,536   512     2,048            2.7%
vector bank 1 (8 to 15)    1           768     256     1,024            1.4%
R bank 0 (16 to 18)        0 and 2     6,144   256     6,400            8.5%
R bank 1 (19 to 21)        1           3,072   128     3,200            4.2%
prior (22 to 33)           all three   1,536   1,536   3,072            4.1%
=========================  ==========  ======  ======  ===============  =====

Over all 34 macros, 90,240 of 2,569,448 macro cycles have the chip enable
high (3.5%). If each macro's clock pin saw only the two edges of its enabled
cycles, the kit's model would charge 90,240 x 2 x 1.345 pJ over 53,958 ns,
4.5 mW in place of 128.1 mW. That is an estimate from the kit's macro model,
without the gates' own power or any change to the tree. The stated 96 mW
stays as it is.

Registers on the free clock with an enable
------------------------------------------

``make enable-census`` (``scripts/enable_census.py``) elaborates the RTL at
K = 8 with Yosys, flattens it and lets ``opt_dff`` take each flop's load
enable and synchronous reset from its feedback multiplexer. Flops are grouped
by their enable net, and the enable's source is read from the mapped cone
above it: a flop output, one gate after flops, deeper logic (with its depth),
or a port. It uses Yosys and not synthesis, because synthesis's register
record names no flop's load enable or the logic behind it. The whole list is
``runs/r16_enable_census.txt`` (generated; do not edit)::

  behind the 69 clock gates       16435
  free clock, no enable           12582
  free clock, own enable           2762  in 98 groups
    in groups of 8 bits or more     2673  in 24 groups
  all                             31779

The plan's figures of 13,561 gated bits and about 2,500 enable bits are
near, but not equal to, these. The 2,673 bits in groups of eight or more are
the candidates for gated enable registers. The largest are the head's
capture (510 bits, enable from a flop), the prior ingress's write and carry
registers (202 each, three to five gates deep), the skid buffers' entries
and outputs (329 and 329), the ingress write data (321, two to three gates
deep), the LLR output register (192, ``llr_ready`` in the enable) and the
output queue's headers (192, from a flop). The specification (Clock gating)
gives which groups were gated and why the rest were not.

Registers equal to another or constant
--------------------------------------

``make register-census`` (``tools/register_census.py``) synthesizes the
flattened RTL twice, once with the register-keep policy of the flow's
synthesis and once with the free policy, which joins registers that are
equal or complementary from reset on and drops constant ones. A bit that the
keep run holds and the free run does not is listed with the partner or the
constant that the free run records for it. The census of ``9efdc79`` is
``runs/r16_register_census.txt`` (generated; do not edit)::

  Register bits in the RTL record:             31900
  Cells under the keep policy:                 31802
  Cells under the free policy:                 29062
  Equal, complementary or constant bits:        2764
    kept on purpose (reset copies, collar input flops, port registers):  1877
    collar registers that are not input flops:                             42
    to remove:                                                            845

=============  =====  ===========================================================  ===========
Entries        Bits   Registers                                                    Action
=============  =====  ===========================================================  ===========
C01 to C03     3      reset copies per region                                      kept
C04 to C15     1,874  collar input flops (chip enable, write enable, address,      kept
                      write data) of macros that one access enables together
C16 to C20     42     collar compare and upper-half registers                      kept
C21 to C23     128    child bits that each sorting step fixes                      removed
C24 to C26     184    diagonal, multiples and scaled terms                         removed
C27, C42       12     sign copies of the residual base                             removed
C28 to C35     64     level 7's lane scores (0 or 65,535 by the valid bit)         removed
C36, C37       9      the window length's three low bits (always zero)             removed
C38 to C41,    312    the interference row and its multiples                       removed
C43 to C46
C47, C48       119    level 7's parent list (the constant root)                    removed
C49, C52       15     the pass header's length low bits                            removed
C50, C51       2      the R buffer's read select, equal to the vector buffer's     removed
=============  =====  ===========================================================  ===========

The collar input flops stay one set per macro beside it, so that each
macro's clock gate and its inputs' hold depend on flops of its own leaf. The
42 collar registers that are not input flops (``compare_valid``,
``upper_issued``, ``upper_read``) stay too, because sharing them would run
one flop to all 34 collars. The census misses some bits that are equal by
reading the RTL but that synthesis did not join, so they stay: the BIST
expect bits of every collar (66), the eight stages' ``phase`` counters, which
equal the window control's (24), bit 17 of the residual base at levels 3 and
2 (4) and the sign bit of 7x (44). On the RTL of the second freeze the census
lists only C01 to C20.

What was not run
----------------

The power figures are those of R15's sign-off report, read again. No layout,
power or other sign-off run was made here. The bench's other nine runs were
not run, and the enable check's counts come from the RTL only, not from a
gate-level run. The censuses were run on the RTL alone.
