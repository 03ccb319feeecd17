Data formats and unit interfaces
================================

This chapter fixes every word format that crosses a pin or a unit boundary.
The RTL package ``jet_pkg`` and the reference model use the names given here.

Link words
----------

Each lane carries one 12-bit word per crossing, sent MSB first at 480.96 Mb/s.
Lane *n* carries eta row *n*. A frame occupies 72 word slots.

.. list-table::
   :header-rows: 1

   * - Slot
     - Content
   * - 0
     - header, ``0xA5C``
   * - 1
     - bunch counter, 0 to 3563
   * - 2 to 65
     - raw tower words, phi 0 to 63 (slot = phi + 2)
   * - 66
     - multiplicity, the same on every lane. The frame's multiplicity is the
       OR of this word over the lanes delivered with the frame's bunch
       counter, and 0 when no lane is delivered.
   * - 67
     - CRC-12 of slots 0 to 66
   * - 68 to 71
     - idle, ``0xFC0``

The idle word ``0xFC0`` (six ones, six zeros) also fills every slot between
frames. Its twelve rotations are distinct, and the header ``0xA5C`` is not one
of them. A tower word of 63 (``0x03F``) is a rotation of the idle word, so a
lone idle word is never trusted. A word boundary is accepted only where four
idle words are followed by the header at the same bit offset.

Frames may follow each other with no gap beyond the four idle slots, so a
header can arrive every 72 crossings.

The CRC uses the polynomial x^12 + x^11 + x^3 + x^2 + x + 1 (``0x80F``),
register preset to ``0xFFF``, no reflection and no final inversion. It runs
over the 804 bits of slots 0 to 66, MSB first, and the remainder is sent in
slot 67 MSB first.

Calibration
-----------

Each tower has an 18-bit table entry.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 17
     - mask (1 forces the tower to zero)
   * - 16:8
     - gain, unsigned Q4.5 (32 is a gain of 1.0)
   * - 7:0
     - pedestal, ADC counts

The calibrated transverse energy is

.. code-block:: text

   et = mask ? 0 : (max(raw - pedestal, 0) * gain) >> 5

It is 16 bits wide and never saturates, because 4095 * 511 >> 5 = 65,392.
One count of calibrated Et is 0.25 GeV when the front end's ADC count is
0.25 GeV and the gain is 1.0.

A tower on a lane that is down, disabled or missing from the frame has raw
value 0, so its Et is 0.

Seeds and caps
--------------

The priority key of a tower is ``{et[15:0], ~eta[4:0], ~phi[5:0]}`` (27 bits),
compared as an unsigned number. A higher key means a higher priority, so ties
in Et go to the lower eta and then to the lower phi. Keys are unique.

A tower is a seed when its Et is at least the seed threshold and its key is
greater than the key of every existing neighbour in its 3x3 neighbourhood.
Phi wraps (phi 63 neighbours phi 0). Eta does not wrap, and rows outside 0 to
31 do not exist.

Each column keeps its four highest-key seeds. Sector *s* holds phi 16s to
16s+15 and keeps its 14 highest-key seeds. A seed dropped by either cap sets
the frame's overflow flag.

Clustering
----------

The cone of a seed at (eta0, phi0) is every existing tower with
(eta - eta0)^2 + dphi^2 <= 20, where dphi is the signed phi difference taken
modulo 64 into -32 to 31. A full cone holds 69 towers in a 9x9 box.

The result of clustering is defined on the seeds that pass both caps (at most
56), sorted by key in descending order:

1. Survival. Take the seeds in key order. A seed survives unless it lies
   inside the cone of a surviving seed that comes before it.
2. Ownership. Each tower belongs to the first surviving seed, in key order,
   whose cone contains it.
3. Each surviving seed gives one jet. Its cone Et is the sum of the Et of the
   towers that it owns, and its tower count is the number of those towers with
   non-zero Et.

This is the sequential algorithm (take the highest alive seed, gather its cone
from the towers not yet removed, remove them, kill the seeds inside it,
repeat) applied to the capped seed list. The hardware may gather cones in any
order that gives this result.

Jet record
----------

A jet record is 64 bits.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:59
     - seed eta
   * - 58:53
     - seed phi
   * - 52:37
     - seed Et
   * - 36:14
     - cone Et, 23 bits (69 * 65,535 < 2^23)
   * - 13:7
     - tower count, 0 to 69
   * - 6:3
     - gather slot of the engine that built the jet, 0 to 13
   * - 2
     - cone clipped by the eta edge
   * - 1
     - cone contains a tower of a lane that was in error for this frame
   * - 0
     - reserved, 0

Merge, scale and trigger
------------------------

Each jet is scaled by a 16-bit factor chosen by its seed eta
(``jes[eta]``, 4096 is a factor of 1.0):

.. code-block:: text

   scaled_et = min(65535, (min(cone_et, 262143) * jes[seed_eta]) >> 12)

The scaled jets of a frame are sorted by ``{scaled_et, ~eta, ~phi}`` in
descending order.

There are eight trigger conditions. Condition *i* has a mode, an Et threshold
``thr[i]`` (16 bits), a count ``n[i]`` (6 bits) and an HT threshold
``ht[i]`` (22 bits).

* Count mode: bit *i* is set when at least ``n[i]`` jets have
  ``scaled_et >= thr[i]``. A count of 0 never fires.
* HT mode: bit *i* is set when the sum of ``scaled_et`` over the jets with
  ``scaled_et >= thr[i]`` is at least ``ht[i]``, and that sum is not zero.

The jet count is the number of jets with ``scaled_et`` at or above the jet
count threshold, saturated at 15.

Decision port
-------------

.. list-table::
   :header-rows: 1

   * - Bit
     - Signal
   * - 0
     - valid
   * - 8:1
     - trigger bits 0 to 7
   * - 12:9
     - jet count
   * - 13
     - overflow (a seed cap dropped a seed)
   * - 14
     - frame error (CRC error, missing lane, bunch counter mismatch, or a
       lane down or masked)
   * - 15
     - busy

The decision of a frame is driven for exactly one crossing. In every other
crossing bits 14 to 0 are zero and bit 15 shows busy.

Crossing count and latency
--------------------------

The bx domain counts crossings from 0 to 3563 and wraps. A frame's stamp is
the crossing, in this count, in which the last bit of its CRC word on the
latest lane was complete at the pins. The latest lane is the one with the
largest stored latency, which is kept through the loss of that lane (see the
specification, section Fixed latency). The decision of a frame with stamp *k*
is driven in crossing *k* + 96 (modulo 3564).

Unit interfaces
---------------

All of these are in the core domain unless named otherwise.

Deskewed slots (deskew to calibration). One cycle with ``slot_valid`` carries
one slot of all 32 lanes, ``slot`` 0 to 67 in order, as ``slot_word[32][12]``,
and two slots are at least two cycles apart. A lane that is down, disabled or
missing gives zeros. Slot 1 carries the bunch counter of the frame in the
word of lane 0 and zeros in the others, so the OR over the lanes is the bunch
counter of the frame. In the cycle of slot 67
the deskew also gives ``frame_status``: the 32-bit lane error mask, the
bunch-counter mismatch flag, the stamp (12 bits) and whether the stamp is
valid.

Column stream (calibration to seed finder, tower store and event buffer).
``col_valid`` with ``col_phi`` (0 to 63), ``col_et[32][16]`` and
``col_raw[32][12]``. ``frame_start`` precedes column 0 and carries the frame
slot (0 to 3) and the bunch counter. ``frame_end`` follows column 63 and
carries the frame slot, multiplicity, lane error mask, stamp and flags.

Settled seed stream (seed unit to the engines). After the sector tables of a
frame are final, the seed unit settles survival in global key order and sends
the seeds in groups of up to three per cycle, in key order: ``stream_valid``,
``stream_first``, ``stream_last``, ``stream_slot`` and, with the last group,
``stream_overflow``, and for each member ``valid``, ``survive``, ``eta``,
``phi``, ``et`` and ``rank``. The engines answer with ``stream_ready`` while
each has a free seed store. The specification gives the signal table
(section Clustering).

Jets (engines to merge). Each engine gives one jet record with its valid bit
when a round ends, at most one every 9 cycles, and the engines run
independently. ``frame_done`` with the frame slot follows the last record of
the frame from every engine.

Decisions (merge to the decision output). ``decision_valid`` with the 15
lower decision bits, the stamp and the stamp-valid flag, through a dual-clock
FIFO into the bx domain.
