r12: register clock gates in synthesis, and the gated flops in shift
====================================================================

Run r11 left register clock gating out for two reasons: the timer seemed
to pass no rising edge through a gate whose SE is held at 1 in shift, and
only 5,995 of the registers with an enable were gated. This record gives
what was run to find each cause, and what the flow takes from it.

Gates that synthesis infers
---------------------------

Synthesis of the RTL of r10 (CANDIDATES = 48) with clock gating on,
ICGx2 only, at least 4 bits per bank. Each row is one run of the whole
block; the scratch scripts and constraint copies were not committed.

.. list-table::
   :header-rows: 1

   * - run
     - change against the first row
     - gates
     - bits gated
     - cells
   * - a
     - at most 16 flops behind a gate
     - 441
     - 5,995
     - 73,813
   * - b
     - at most 32 flops
     - 274
     - 5,995
     - 73,506
   * - c
     - without the max-delay and hold false paths on prst_n and ring_rst_n
     - 441
     - 5,995
     - 73,195
   * - d
     - the reset ports named as resets to synthesis
     - 441
     - 5,995
     - 73,813
   * - e
     - register policy free, registers not kept
     - 435
     - 5,989
     - 72,703
   * - f, h, l, p
     - input delays on test_mode, prst_n (and scan_en), with and
       without the reset exceptions
     - 441
     - 5,995
     - 73,157 to 73,195
   * - m
     - the bypass arcs of the reset synchronisers disabled
     - 441
     - 5,995
     - 73,813
   * - k
     - scratch RTL: the test bypass of the reset synchronisers removed
     - 1,337
     - 15,765
     - 61,748

The registers that stay ungated are exactly those whose enable takes the
synchronous reset (10,345 bits of this kind in the netlist of run a). Small cases
(one 16-bit register with a synchronous reset and an enable) then showed
the rule. The bank is gated when its clock comes from a port or through a
buffer. It is not gated when the clock passes a multiplexer, from the kit
or written in RTL, and any term of the enable comes from a top-level
input: the reset bypass brings test_mode and the raw reset into every
such enable, and the group muxes are on every clock. Input delays, a clock
defined at the mux output, a reset declared as such and a black-boxed
mux did not change it.

The flow keeps run a. Its gates cover the right-eye window and its shadow
(3,024 bits), the luma line data, assembly and write words, the
estimator's stage registers, the steering values and the status word.
The synchronous-reset banks (plane index rings, palette colours,
configuration regions, position and blend stages) keep their hold
multiplexers. Changing the reset bypass would change what the tester
controls in test mode, so the RTL stays as frozen.

The netlist of run a proved equal to the RTL (the equivalence job with the
gates read as the enables that they replace) in 36 s.

The gated flop in shift
-----------------------

tests/cases/icg_shift holds the smallest case: one scan flop behind one
ICGx2 whose SE comes from scan_en, alone, behind the clock mux of the
block, and behind a shift gate and the mux as in the shift clock
generator, with one constraint file per variant. ``make icg-case`` times
every variant in the layout tool, OpenROAD and OpenSTA; the sign-off
configuration of the case times three shift variants.

.. list-table::
   :header-rows: 1

   * - variant
     - layout tool
     - OpenROAD, OpenSTA
     - sign-off
   * - scan_en held at 1 on the port, a buffer or the gate's SE pin
     - rising edge at the flop, 5,081.6 ps
     - no rising edge
     - timed, setup slack 4.757 ns
   * - enable held at 1
     - rising edge
     - no rising edge
     -
   * - no case analysis, or scan_en held at 0
     - rising edge, 5,081.3 ps
     - rising edge, 5,081.5 ps
     - timed, 4.757 ns

The cause is in the kit's Liberty and OpenSTA's constant propagation. The
ICG's CLK to GCLK arcs are a falling arc with ``when : "(ENA) + (!ENA *
SE)"``, a falling arc with ``when : "(!ENA * !SE)"``, and a rising arc
with no condition. The installed OpenSTA turns an unconditioned arc off
whenever a conditioned arc between the same pins is enabled, without
looking at which edges each carries. With ENA or SE at 1 the first
condition is 1, so the rising arc goes, although the enabled arc carries
the falling edge only. With that one condition taken out of a copy of the
library, OpenROAD and OpenSTA pass the rising edge in every variant, at
the arrival of the open gate. The layout tool times the gate as the
library means, and sign-off reads copies of the sequential libraries with
that condition taken out, so neither drops the arc.

What the flow takes from this:

* Synthesis infers the gates of run a, and the scan swap puts every
  inferred gate's SE on scan_en.
* The layout's shift timing and repair need no change.
* The project's timing scripts (shift spacing, clock slew, shift IR) run
  in OpenROAD. They read copies of the kit's sequential libraries made by
  scripts/mend_icg_liberty.sh, which fails if it finds no condition to
  take out. The earlier infinite spread of r11 came from this arc.

No pending row is needed: the tool that drops the arc is not the sign-off
command, and the project's own scripts no longer depend on it.
