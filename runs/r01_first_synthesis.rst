.. ============================================================================
.. r01_first_synthesis.rst      First synthesis of the full design
.. ============================================================================

#################################
R1: First synthesis at full size
#################################

The whole RTL (commit f2a1458) was synthesized by Yosys through the flow, at
the SS corner with LVT, RVT and SLVT cells, the kit's adder map left out and
ABC aimed at 909 ps. The hierarchy was kept so that cells can be counted by
unit. The report lines below are from ``synth_stat.txt``.

::

    57937 1.09E+04 prc
    11402 3.32E+03   DFFHQNx1_ASAP7_75t_L
       44   11.547   ICGx1_ASAP7_75t_L

The counts by unit are set against the plan's estimate in the table below.

================================  ========  =========
Unit                              Plan      Synthesis
================================  ========  =========
8 lanes                           21,000    15,040
selection                         7,000     11,796
encoder and packer                7,000     9,950
ingress, host write, page buf     7,000     8,978
candidate unit                    3,000     3,872
egress and control                3,000     8,182
cost store, reset, macros, top    1,000     119
hold buffers                      2,000     (later)
total                             51,000    57,937
================================  ========  =========

The logic is about 18% over the plan's 49,000 without hold buffers. The
selection unit carries the 64 accumulators, the ``best[]`` ring and three
argmin stages, the encoder three line buffers, and the egress a 257-bit skid
register, while the lanes came out 6,000 cells under. The corrected estimate
is about 62,000 placed cells with the hold buffers and the clock tree, well
within the specification's ceiling of 100,000. The design was not cut or
padded. With 11,402 flops, 16 scan chains hold about 713 flops each rather
than the 450 first planned.
