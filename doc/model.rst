Reference model
===============

The reference model in ``model/slp_model.py`` computes what the precoder sends
out for one symbol vector, bit for bit, from the channel, the 16 symbol
indices and the settings that the vector uses. It follows the Algorithm
section of the Uvularia-SLP specification and its subsections on number
formats, constellation, projection and output. Every quantity is a pair of
Python integers, so no step depends on floating point except the phasor
table, which is computed once from cos and sin.

The model knows nothing of the schedule, the memories, the banks or the
stream framing. A bench that checks a whole run must itself decide which
settings and which channel bank each vector was started with, as the
interface specification lays down.

Functions
---------

Complex values are (I, Q) tuples of signed integers in the formats of the
specification, and the channel is a list of 16 rows (beams) of 16 elements
(feeds).

=================================================  ==============================================
function                                           result
=================================================  ==============================================
``phasor(index)``, ``ring(index)``                 phasor u and ring q of a symbol index
``target(radius, u)``                              nominal point t
``projection(r, t, u, ring)``                      residual e
``forward(channel, x)``                            r of all beams
``update(channel, x, e, step)``                    next x of all feeds
``iterations(channel, symbols, step, radii)``      (r, e, x) of each of the eight iterations
``residual(channel, x, symbols, radii)``           r and e for a given x
``output(x, gains)``                               16 output samples
``precode(channel, symbols, step, radii, gains)``  eight 64-bit output beats
``pack_symbols``, ``unpack_symbols``               three 32-bit input beats
``pack_channel``, ``unpack_channel``               (address, word) pairs of the CHANNEL registers
``pack_output``, ``unpack_output``                 eight 64-bit output beats
=================================================  ==============================================

Out-of-range arguments (an index above 63, a step above 7, a setting beyond
12 bits, a channel element beyond 12 bits) raise ``ValueError`` rather than
being wrapped, because a bench that produces one has a bug of its own.

Tests
-----

The tests need pytest and run from the top of the repository::

    python3 -m pip install pytest
    python3 -m pytest model

They hold known answers worked out by hand (targets, projections on and off
the cone, the first two iterations on a one-element channel), the rounding
and saturation edges of every format, properties of the projection, the
convergence of the iteration on well-conditioned random channels at steps 0
and 1, and agreement with a matrix-form rewrite of the algorithm on random
channels, settings and symbols. They also compare the generated phasor ROM
with the model's table, round-trip the three packing formats, and check
that the committed golden files equal a fresh run of their generator.

Generated files
---------------

Two files are generated from the model's definitions and are committed with
their generators:

=========================  ======================================  =====================================
output                     command                                 content
=========================  ======================================  =====================================
``rtl/slp_phasor_rom.sv``  ``python3 model/gen_phasor_rom.py``     ring and phasor of the 64 indices
``tests/cases/golden/``    ``python3 model/gen_cases.py``          channel, beats, settings, expected
=========================  ======================================  =====================================

The golden folder's own README gives the file formats, the seed and the
three sets of settings, with counts of the projection branches and
saturations that each set reaches. After a change to the model, both
generators are run again and the tests must pass before the results are
committed.

Notes on the arithmetic
-----------------------

- No phasor component of the double-precision table lies within 0.088 of a
  rounding tie, so the rounding rule of the Constellation section cannot
  change the table. The largest component is 2035, as the specification
  states.
- The accumulators are not bounded in the model. With 12-bit operands the
  largest sum of 16 products is 2^27 in magnitude, inside the 29-bit
  accumulator.
- On the golden channel, whose off-diagonal elements reach 0.25 of full
  scale, the iteration converges slowly at steps 2 and 3 and diverges at
  step 0, as the distance ratios in the golden folder's README show. This is
  a property of the channel, and the saturation set relies on it.
