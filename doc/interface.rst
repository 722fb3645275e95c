Loment-CHE interface
====================

This document states what is seen at the ports and registers of ``che_top``. It is written so that a testbench can be built from it alone. Times are in cycles of ``clk`` unless ``hclk`` is named. A cycle is counted at the rising edge at which a register samples a port.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     - east
     -
     - compute clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - east
     - async
     - compute reset, active low, asynchronous at the pin
   * - ``hclk``
     - in
     - 1
     - east
     -
     - fabric clock, 500 MHz or slower, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - east
     - hclk
     - fabric reset, active low, asserted and released synchronously to ``hclk``
   * - ``ls_valid``
     - in
     - 1
     - south
     - clk
     - beat valid
   * - ``ls_sop``
     - in
     - 1
     - south
     - clk
     - first beat of a burst, read with ``ls_valid``
   * - ``ls_port``
     - in
     - 8
     - south
     - clk
     - port index, read with ``ls_valid`` and ``ls_sop``
   * - ``ls_nsc``
     - in
     - 10
     - south
     - clk
     - comb subcarriers in one sweep, read with ``ls_valid`` and ``ls_sop``
   * - ``ls_init``
     - in
     - 1
     - south
     - clk
     - start the port's statistics afresh, read with ``ls_valid`` and ``ls_sop``
   * - ``ls_data``
     - in
     - 512
     - south
     - clk
     - least-squares estimates, lane ``i`` in bits ``32i+31:32i``
   * - ``ls_ready``
     - out
     - 1
     - south
     - clk
     - stream accepted
   * - ``ls_credit_valid``
     - out
     - 1
     - south
     - clk
     - one credit returned
   * - ``ls_credit_port``
     - out
     - 8
     - south
     - clk
     - port of the returned credit
   * - ``est_valid``
     - out
     - 1
     - north
     - clk
     - estimate beat valid
   * - ``est_sop``
     - out
     - 1
     - north
     - clk
     - first estimate beat of a burst
   * - ``est_port``
     - out
     - 8
     - north
     - clk
     - port of the burst
   * - ``est_nsc``
     - out
     - 10
     - north
     - clk
     - subcarriers in each sweep of the burst
   * - ``est_data``
     - out
     - 512
     - north
     - clk
     - smoothed estimates, lanes as ``ls_data``
   * - ``hsel``, ``haddr[15:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - east
     - hclk
     - AHB-Lite subordinate inputs
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     -
     - east
     - hclk
     - AHB-Lite subordinate outputs
   * - ``scan_en``
     - in
     - 1
     - west
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in[71:0]``, ``scan_out[71:0]``
     - in, out
     - 72
     - west
     -
     - scan chains (see Scan)

Each 32-bit lane word holds one complex sample with I in bits 31:16 and Q in bits 15:0, both two's complement. ``hburst`` and ``hprot`` are accepted and ignored.

Stream input
------------

A burst is one SRS port of one UE, sounded on all 64 antennas. Lane ``i`` carries antennas ``4i`` to ``4i+3`` in turn, so a burst is four sweeps of ``n`` comb subcarriers each (``n = ls_nsc``, 12 to 816), sent as ``4n`` beats on consecutive cycles with ``ls_valid`` high. Beat ``b`` of a burst carries sweep ``b / n`` and subcarrier ``k = b mod n`` on every lane. The header (``ls_port``, ``ls_nsc``, ``ls_init``) is valid with ``ls_sop`` on beat 0 and is ignored on other beats. ``ls_valid`` may fall only between bursts, and the next ``ls_sop`` may follow the last beat of a burst directly.

The upstream block sends only while ``ls_ready`` is high. Beats offered while ``ls_ready`` is low are ignored. ``ls_ready`` is high while the compute domain is out of reset and ``CONTROL.enable`` is 1. Software sets ``enable`` once the coefficient sets and the registers are loaded, and only a compute reset clears it, so no burst is taken with unloaded coefficients or thresholds. ``ls_ready`` then stays high until the next compute reset. The upstream holds one credit for each of the 256 ports whenever ``ls_ready`` rises, spends a port's credit on each burst of that port, and so has at most one burst of a port outstanding.

Header acceptance
~~~~~~~~~~~~~~~~~

A beat with ``ls_valid`` and ``ls_sop`` high starts a new burst when both hold:

* ``ls_nsc`` lies in 12 to 816,
* the port has no burst outstanding, which means that no earlier accepted burst of that port is still waiting for its credit.

Otherwise the burst is rejected (see Protocol errors). A header at edge ``W``, where the outstanding burst's credit leaves (see Statistics update in a compute reset), is rejected as ``busy``, and the port is free from ``W + 1``. A beat with ``ls_valid`` high and ``ls_sop`` low outside an accepted burst is discarded without any flag. This is the normal case after a reset, when beats are discarded until the next ``ls_sop``.

Estimates
~~~~~~~~~

Every accepted beat produces one estimate beat. The latency is counted from the input port register to the output port register. A beat on ``ls_*`` at rising edge ``t`` is captured by the input port register at that edge, and its estimate is captured by the output port register at edge ``t + 16`` and so stands on ``est_*`` from that edge until edge ``t + 17``, for every tap count and with no stall. The latency is therefore 16 cycles. ``est_valid`` is high exactly in the cycles that follow such edges. ``est_sop`` is high with the estimate of beat 0, and ``est_port`` and ``est_nsc`` hold the burst's port and ``ls_nsc`` on every estimate beat, so that the receiver can place estimate beat ``b`` at sweep ``b / est_nsc`` and subcarrier ``b mod est_nsc`` from the first beat. On cycles with ``est_valid`` low, ``est_sop`` is low and ``est_port``, ``est_nsc`` and ``est_data`` keep the values of the last estimate beat, except around a compute reset. After a compute reset ``est_port``, ``est_nsc`` and ``est_data`` are 0 until the first estimate, from the edge that Resets gives.

A burst whose estimates number fewer than ``4 * est_nsc`` before the next ``est_sop`` was cut (see Protocol errors and Resets), and the receiver must discard it. The estimates of a burst cut by a compute reset simply stop, so a receiver that is reset with the block discards the partial burst it holds. Because every lane carries the same beat, a sustained stream gives 16 estimates a cycle.

For lane ``i``, sweep ``a`` and subcarrier ``k`` let ``x[k]`` be the input sample of that lane and sweep, and ``c_t`` the taps of the coefficient word in use (see Coefficient selection). With ``T`` taps (``T = 5``):

* the window starts at ``s = clamp(k - floor(T/2), 0, n - T)`` and holds ``x[s]`` to ``x[s+T-1]``, so it never spans two sweeps;
* the variant of the estimate is ``v = k - s``, from 0 to ``T-1``. The middle variant ``floor(T/2)`` serves every subcarrier away from the band edges. With five taps the variants are 0 for ``k = 0``, 1 for ``k = 1``, 2 in the middle, 3 for ``k = n-2`` and 4 for ``k = n-1``. With four taps the window of a middle estimate holds ``x[k-2]`` to ``x[k+1]``;
* ``S = sum over t of c_t * x[s+t]``, separately for I and Q, where ``c_t`` is tap ``t`` of the word of variant ``v``, a 12-bit two's complement number with ten fraction bits;
* ``y = (S + 512 - (S < 0 ? 1 : 0)) >>> 10``, which rounds ``S / 1024`` to nearest with ties away from zero;
* the estimate is ``y`` saturated to -32768 to 32767.

Coefficient selection
~~~~~~~~~~~~~~~~~~~~~

A burst uses one coefficient set for all of its beats. At the header the block reads the port's statistics row. If the port has history and ``ls_init`` is low, the set is the row's ``set`` field. Otherwise (no history, or ``ls_init`` high) the set is ``DEFAULT_SET.set``. A port has history from its first completed update, or from an AHB write of its statistics row, until ``rst_n`` is asserted.

Each estimate reads the word of variant ``v`` of the burst's set. Coefficient words are read from the memories as the beats pass, so an AHB write to a set in use takes effect from the first beat whose word is read after the write. Every word is written whole in one memory cycle, so no estimate sees a word that is partly old and partly new.

Statistics
~~~~~~~~~~

For every completed burst the block forms four sums over all of its ``4n`` estimates on all 16 lanes. Each sum uses the top eight bits of I and Q as signed 8-bit numbers (``e8 = est[15:8]`` of I or Q, and ``x8`` likewise from the input samples of the same lane and sweep).

The residual ``d`` measures the noise against one fixed smoother that is the same for every coefficient set, so that the noise reading does not depend on the set in use. It is four times the difference between ``x8[k]`` and the smoother ``(x8[k-1] + 2*x8[k] + x8[k+1]) / 4``, which is ``d[k] = 2*x8[k] - x8[k-1] - x8[k+1]``, a 10-bit signed number for I and for Q. At the band edges the missing neighbour is replaced by its mirror inside the sweep, ``x8[-1] = x8[1]`` and ``x8[n] = x8[n-2]``.

.. list-table::
   :header-rows: 1

   * - Sum
     - Definition
     - Width
   * - ``P``
     - sum of ``eI8^2 + eQ8^2``
     - 31 bits unsigned
   * - ``Cr``
     - sum over ``k >= 1`` of ``eI8[k]*eI8[k-1] + eQ8[k]*eQ8[k-1]``
     - 32 bits signed
   * - ``Ci``
     - sum over ``k >= 1`` of ``eQ8[k]*eI8[k-1] - eI8[k]*eQ8[k-1]``
     - 32 bits signed
   * - ``R``
     - sum of ``dI[k]^2 + dQ[k]^2``
     - 35 bits unsigned

``Cr`` and ``Ci`` are the lag-one correlation inside each sweep, so ``k - 1`` is always in the same sweep. The widths hold full-scale input at ``n = 816``.

Each sum is then brought to the scale of the longest burst and to its field width. Let ``g`` be the largest whole number for which ``n * 2^g <= 816`` (6 for ``n`` = 12, 0 for ``n`` above 408). Then ``XP = (P << g) >> 2`` (29 bits), ``XCr = (Cr << g) >>> 2`` and ``XCi = (Ci << g) >>> 2`` (30 bits signed), and ``XR = (R << g) >> 4`` (31 bits). A sum of ``4n`` terms shifted by ``g`` is never larger than full scale at 816 subcarriers, so every value fits its field. Bursts of different lengths therefore weigh alike in the running average, and a short burst keeps enough low bits for the average to follow a change.

Running average
~~~~~~~~~~~~~~~

Let ``S`` be the port's stored fields and ``w = WEIGHT.w``. If the burst was started with no history or with ``ls_init`` high, the new fields are ``S' = X``. Otherwise each field is ``S' = S + ((X - S) >>> w)``, where the difference is taken one bit wider than the field and the shift is arithmetic (towards minus infinity). ``S'`` always lies between ``S`` and ``X``, so it fits its field.

Set selection
~~~~~~~~~~~~~

The new set is chosen from ``S'``:

* ``M = max(|S'Cr|, |S'Ci|) + (min(|S'Cr|, |S'Ci|) >> 1)``, an estimate of the correlation's magnitude;
* ``ds_bin`` is the number of ``i`` in 0 to 14 for which ``M * 65536 < DS_THRESHOLD[i] * S'P``;
* ``snr_bin`` is the number of ``j`` in 0 to 6 for which ``S'P * 256 >= SNR_THRESHOLD[j] * S'R``;
* ``set = ds_bin * 8 + snr_bin``.

A low correlation against power means a large delay spread, so ``ds_bin`` rises with the delay spread and ``snr_bin`` with the SNR. Thresholds need not be sorted, because each bin counts the thresholds that are met. All products are exact.

For white noise of variance ``s2`` in each of I and Q of the 8-bit samples, each term of ``R`` has the mean ``12 * s2``. A term of ``P`` is the channel power ``2 * s2 * SNR`` plus the noise that the set passes, ``2 * s2 * G`` with ``G`` the sum of the squared taps (1 for a single centre tap, about ``1/T`` for a flat smoother). With the scaling above, ``S'P / S'R`` is then about ``(2/3) * (SNR + G)``, so the threshold for an SNR boundary of ``q`` (as a power ratio) is ``SNR_THRESHOLD = 256 * (2/3) * q``, about ``171 * q``, for boundaries well above ``G``. The smoother's own error on a channel that is not flat adds to ``R``, so at large delay spreads the reading is lower than the true SNR, by the same amount for every set.

The row ``{S'R, S'Ci, S'Cr, S'P, 0, set}`` is then written and the port gets history.

Credits
~~~~~~~

A completed burst's credit is returned with ``ls_credit_valid`` high for one cycle and ``ls_credit_port`` set to its port, after its statistics row, with the new set, has been written. For a stream without protocol errors the credit leaves no later than 64 cycles after the burst's last estimate on ``est_*``. Each header of a rejected or cut burst that meets the update delays the credit by one edge more (see Statistics update in a compute reset). At most one credit leaves a cycle. Rejected and cut bursts return no credit. ``ls_credit_port`` is held at its last value while ``ls_credit_valid`` is low, and is 0 after a compute reset.

Protocol errors
~~~~~~~~~~~~~~~

Each error sets its sticky flag in ``STATUS`` and records the port in ``STATUS.port``.

.. list-table::
   :header-rows: 1

   * - Error
     - Case
     - Outcome
   * - ``gap``
     - ``ls_valid`` low inside an accepted burst
     - The burst is cut. Its beats already taken leave as estimates, and those whose windows reach beyond the cut have undefined data. Beats are discarded until the next ``ls_sop``.
   * - ``sop``
     - ``ls_valid`` and ``ls_sop`` high inside an accepted burst, before its last beat
     - The burst is cut as for ``gap``. The new header is then judged as any other.
   * - ``nsc``
     - ``ls_nsc`` outside 12 to 816 at a header
     - The burst is rejected. Its beats are discarded until the next ``ls_sop`` and give no estimates.
   * - ``busy``
     - a header of a port that has a burst outstanding
     - The burst is rejected as for ``nsc``. The outstanding burst is not affected and its credit returns as usual.

A cut burst updates no statistics and returns no credit, and its port is no longer outstanding. The upstream regains the port's credit at the next compute reset, after which it holds one credit for every port. ``STATUS.port`` records the port of the cut burst for ``gap`` and ``sop`` and the header's port for ``nsc`` and ``busy``. A header that cuts a burst and is itself rejected sets both flags, and ``STATUS.port`` then holds the header's port. A header with ``ls_nsc`` out of range is flagged ``nsc`` only, whether or not its port is outstanding. A header of the same port as the burst that it cuts is accepted, because that port is no longer outstanding.

An error in a beat sampled at ``clk`` edge ``t`` sets its flag at edge ``t + 2``. Writing 1 to a flag's bit in ``STATUS`` clears the flag, and a flag whose bit is 0 in the written data is unchanged. If the write's address phase is sampled at ``hclk`` edge ``A``, the clear acts at the fourth rising ``clk`` edge after ``hclk`` edge ``A + 1``. This holds when the block's previous transfer ended at least two ``hclk`` cycles before edge ``A``. A new error wins over a clear in the same cycle, so a flag that is set at the clear's edge or later stays set, and only a flag set before that edge is cleared. A clear leaves ``STATUS.port`` unchanged, so it holds the port of the latest error even when that error's flag has been cleared. These edge counts assume that no ``clk`` edge coincides with an ``hclk`` edge, as in a simulation. Where edges meet, a synchronizer can take one cycle more.

Resets
------

``rst_n`` resets the compute domain. It is synchronized inside, so the clock must run while it is low, and it takes effect within 3 cycles of its assertion at the pin. While the compute domain is in reset:

* ``ls_ready``, ``ls_credit_valid`` and ``est_valid`` are low, and no beat is accepted;
* bursts in flight are abandoned, give no further estimates and return no credit, and an update in progress is abandoned before its write (see Statistics update in a compute reset);
* every port loses its history and is no longer outstanding;
* the registers return to their reset values and the AHB staging registers are emptied;
* AHB accesses to the block end with an ERROR response and have no effect, until the AHB port has seen the release (see AHB accesses in a compute reset).

The memories keep their contents, so the coefficient sets survive a compute reset. The registers do not, and ``CONTROL.enable`` returns to 0, so software must load the registers again and set ``enable`` before the stream resumes. ``ls_ready`` rises once the tiles and the sequencer have left reset and ``enable`` is 1. ``ls_ready`` rises no later than 3 ``clk`` cycles after the ``hclk`` edge at which the OKAY response of the write that sets ``enable`` is sampled. A beat with ``ls_sop`` in the first cycle that ``ls_ready`` is high is accepted.

``hresetn`` resets the AHB port only. While it is low, ``hreadyout`` is high, ``hresp`` is OKAY and no transfer is taken. An access whose request had already crossed to the compute domain completes there, so a whole-row memory write is either done or not done. Staging registers are emptied, which drops a row that was partly written. The stream is not affected. A transfer whose address phase is in the first ``hclk`` cycle after ``hresetn`` is released is taken.

Estimate outputs in a compute reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Let ``clk`` edge ``E1`` be the first rising edge that samples ``rst_n`` low. At edge ``E3``, two cycles later, ``est_valid`` and ``est_sop`` fall, and ``est_data``, ``est_port`` and ``est_nsc`` become 0. They stay 0 while the domain is in reset and after the release, until edge ``t + 16`` of the first beat accepted after it, where the first new estimate stands.

.. list-table::
   :header-rows: 1

   * - Edge
     - ``est_valid``, ``est_sop``
     - ``est_data``, ``est_port``, ``est_nsc``
   * - ``E1`` and ``E2``
     - as without the reset
     - as without the reset: the estimates in flight at these edges still leave, and on other cycles the outputs keep their last values
   * - ``E3`` until the first new estimate
     - 0
     - 0

This holds for every reset that meets the minimum below, whatever its length, and at power-up from any state of the registers. It holds whether or not a burst was in flight. Estimates in flight at ``E3`` and later are abandoned (see above).

``rst_n`` is synchronized by two flip-flops, of which the first has no asynchronous clear. A low that covers a single rising edge can therefore be missed when its fall or rise meets that edge's setup or hold window, and the block is then not reset at all. The minimum reset is:

* ``rst_n`` low across at least two rising ``clk`` edges, or
* ``rst_n`` driven synchronously to ``clk`` (changing after a rising edge, with the setup and hold of the ``rst_n`` port met), in which case one edge is enough.

For a synchronous reset ``E1`` is exact. For an asynchronous fall of ``rst_n``, ``E1`` is the first edge at least the port's setup time after the fall, and can be one edge later when the fall meets that edge's window, so the clearing edge is exact to within one edge.

Statistics update in a compute reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Let edge ``t`` be the edge at which the input port register captures the last beat of a completed burst. Its update writes the port's row at edge ``W``, and the credit leaves at the same edge, so ``ls_credit_valid`` is high from ``W`` until ``W + 1``. ``W`` is ``t + 55`` when no header meets the update. A header in the input port register at edge ``t + 24`` meets the update's row read in the statistics memory, and one at edge ``W - 1`` meets its write. The header read goes first (see Where requests meet), and each header that meets the read or the write moves ``W`` one edge later. ``L`` headers on consecutive edges from ``t + 24`` therefore give ``W = t + 55 + L``. A stream that keeps the protocol sends headers at least 48 cycles apart, so it delays the credit by one edge at most.

A compute reset abandons the update or lets it finish according to its edge ``E3`` (see Estimate outputs in a compute reset):

.. list-table::
   :header-rows: 1

   * - ``E3``
     - Row
     - Credit
   * - before ``W``
     - not written, keeps the value it had before the burst
     - not returned
   * - ``W``
     - written with the update
     - not returned
   * - after ``W``
     - written with the update
     - returned at ``W``

With no header meeting the update, a reset with ``E1`` at ``t + 52`` or earlier therefore leaves the row unwritten, ``E1 = t + 53`` writes the row and returns no credit, and ``E1`` at ``t + 54`` or later returns the credit at ``t + 55`` before the reset acts. The estimates of the burst can all have left by then, because the last one stands at ``t + 16``. A burst whose last estimate is abandoned by the reset has no update at all.

The receiver can tell the outcome from the credit in every case but one. If the credit leaves before ``E3``, the row holds the update. If ``E3`` is before ``t + 55``, the row holds its old value. If ``E3`` is ``t + 55`` or later and no credit left before it, either value may be found in the row. For a reset whose fall is asynchronous, ``E1`` is exact only to within one edge (see Estimate outputs in a compute reset), so either value may also be found when ``E3`` is one edge before ``W``.

Every port loses its history in the reset whatever the outcome, so the next burst of the port starts afresh and the row is seen only by an AHB read.

AHB accesses in a compute reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every transfer either ends with OKAY and has its whole effect, a read returning the word of its own address, or ends with ERROR and has no effect on any register, staging register, read latch, memory row or port history. The compute domain answers every request that reaches it, with an ERROR while it is in reset and until the port has seen the release, so a reset never parts a request from its answer.

The port learns of every reset that meets the minimum of Estimate outputs in a compute reset, for any ``hclk`` of 500 MHz or slower. It does so at ``hclk`` edge ``Ha``, the second rising ``hclk`` edge after ``clk`` edge ``A``. ``A`` is ``E1 + 3``, or the third rising ``clk`` edge after ``hclk`` edge ``P + 1`` if that is later, where ``P`` is the edge at which the port saw the release of the reset before. The compute domain holds its side of the handshake until the port has answered that release. A transfer whose address phase is sampled at ``Ha`` or later ends with ERROR until the port sees the release. A transfer whose address phase is sampled before ``Ha`` can end either way.

The port sees the release at the second rising ``hclk`` edge after ``clk`` edge ``R``, and a transfer whose address phase is sampled at that ``hclk`` edge or later is served as usual. Let ``clk`` edge ``r`` be the first rising edge after ``rst_n`` is released at the pin. ``R`` is the latest of these edges:

* ``r + 4``;
* the third rising ``clk`` edge after ``hclk`` edge ``Ha + 1``;
* when a transfer is in its data phase at ``Ha``, the third rising ``clk`` edge after the ``hclk`` edge at which its response begins (``hreadyout`` rises for OKAY, ``hresp`` for ERROR);
* while ``hresetn`` is low the port does not answer the compute domain, so at power-up also the third rising ``clk`` edge after the first ``hclk`` edge that samples ``hresetn`` high.

After a reset of 12 edges or more at an ``hclk`` of 500 MHz, ``R`` is ``r + 4``. When the next reset's ``E1`` comes at ``R - 1`` or later, the port still sees this release at its edge, and the next reset's ``Ha`` follows from it as above. The transfers from that edge on then end by the rules of the next reset, so those before its ``Ha`` can end either way. When the next reset's ``E1`` comes at ``R - 2`` or earlier, it reaches the compute domain before this release and takes over: the port keeps this reset's ``Ha``, and every transfer from it ends with ERROR until the release edge of the next reset. As for clearing ``STATUS`` (see Protocol errors), these edge counts assume that no ``clk`` edge coincides with an ``hclk`` edge.

AHB-Lite port
-------------

The port is an AHB-Lite subordinate with a 32-bit data bus. A transfer is taken when ``hsel``, ``hready`` and ``htrans[1]`` are high at an ``hclk`` edge (NONSEQ or SEQ). IDLE and BUSY transfers get a zero-wait OKAY. Only word transfers are supported. A transfer with ``hsize`` other than 2, an address that is not word aligned, or an address outside the map gets a two-cycle ERROR response. Writes to read-only bits are ignored.

Every taken transfer crosses to the compute domain. ``hreadyout`` is low in the data phase until the access is done there, and the transfer then ends with OKAY (with ``hrdata`` for a read) or ERROR. An access waits for a free memory cycle, so its number of wait states is not fixed. Outside the resets, and when the stream and the statistics update leave the memories free, a transfer ends no later than the later of two bounds: 5 ``hclk`` cycles plus 6 ``clk`` cycles after the ``hclk`` edge of its address phase, and 6 ``hclk`` cycles plus 9 ``clk`` cycles after the edge at which the previous transfer ended. A transfer that ends with ERROR can take one ``hclk`` cycle more. A transfer ends at the first ``hclk`` edge at which ``hreadyout`` is sampled high. The bounds allow a whole cycle of the receiving clock at each crossing between the clocks, so they hold for any phase between ``clk`` and ``hclk``.

Register map
~~~~~~~~~~~~

Offsets are from the block's base address.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x43484501
     - block identifier
   * - 0x0004
     - ``WEIGHT``
     - RW
     - 0x00000003
     - ``w`` in bits 2:0, the averaging weight ``2^-w``
   * - 0x0008
     - ``DEFAULT_SET``
     - RW
     - 0x00000000
     - ``set`` in bits 6:0, the set of ports with no history
   * - 0x000C
     - ``STATUS``
     - RW1C, RO
     - 0x00000000
     - sticky flags ``gap`` (bit 0), ``sop`` (1), ``nsc`` (2) and ``busy`` (3), each cleared by writing 1 and unchanged by writing 0, and kept set by a new error in the clearing cycle (see Protocol errors). ``port`` in bits 15:8 (RO) is the port of the latest error.
   * - 0x0010
     - ``CONTROL``
     - RW1S
     - 0x00000000
     - ``enable`` in bit 0, set by writing 1 and cleared only by a compute reset; ``ls_ready`` is low while it is 0
   * - 0x0040 + 4i
     - ``DS_THRESHOLD[i]``, i = 0 to 14
     - RW
     - 0x00000000
     - threshold in bits 15:0
   * - 0x0080 + 4j
     - ``SNR_THRESHOLD[j]``, j = 0 to 6
     - RW
     - 0x00000000
     - threshold in bits 15:0
   * - 0x4000 + 0x400v + 8s + 4h
     - coefficient word of variant ``v`` (0 to 4) of set ``s`` (0 to 127), half ``h``
     - RW
     - none
     - bits ``32h+31:32h`` of the 64-bit word, tap ``t`` in bits ``12t+11:12t``
   * - 0x8000 + 16p + 4q
     - statistics row of port ``p`` (0 to 255), word ``q``
     - RW
     - none
     - bits ``32q+31:32q`` of the 128-bit row

Unlisted offsets, including variants 5 to 7 (0x5400 to 0x5FFF), return ERROR. Bits 63:60 of a coefficient word are stored but not used. A register change takes effect for the next header or update that reads it, so its order against traffic is free. The update reads ``WEIGHT`` with the port's row, and it takes all 22 thresholds in one cycle when its selection starts, so a set is never chosen from a mix of values from before and after a threshold write. Register bits outside the listed fields read as 0.

The statistics row holds:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 6:0
     - ``set``
   * - 7
     - zero
   * - 36:8
     - ``S'P``, 29 bits unsigned
   * - 66:37
     - ``S'Cr``, 30 bits signed
   * - 96:67
     - ``S'Ci``, 30 bits signed
   * - 127:97
     - ``S'R``, 31 bits unsigned

Memory rows
~~~~~~~~~~~

The memories have no byte or bit write mask, so a row is written whole. Writes of the words of a row other than its last (half 0 of a coefficient word, words 0 to 2 of a statistics row) go to a staging register of that memory, together with the row's address. The write of the last word then writes the whole row in one memory cycle, if every other word of the same row has been staged since the last commit. If not, nothing is written and the last word's transfer ends with ERROR. Staged words of another row are dropped when a new row is started. An AHB write of a statistics row also gives its port history.

A read of word 0 reads the whole row from the memory and latches it. A read of another word returns the latch if it holds that row, and otherwise reads and latches the row afresh. Reading a row from word 0 upwards therefore gives one consistent row. The latch is a snapshot: a later write of the row, by the AHB port or by an update, does not change it.

The coefficient memories share one 64-bit staging register, and the statistics memory has one of 128 bits. The coefficient memories share one read latch and the statistics memory has its own. Either reset empties both. Words of a statistics row may be staged in any order. A last word that is rejected with ERROR leaves the staged words in place. Staged words are dropped only when a word other than the last of another row is written, and by either reset. Bit 7 of a statistics row is stored as the AHB port writes it, and an update writes it as 0.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
   * - stream coefficient read and AHB access on one coefficient memory cycle
     - the stream read goes first, the AHB access waits for a cycle in which that memory is not read by the stream
   * - AHB write of a set in use
     - the beats read the old word before the write's memory cycle and the new word after it, never a mixed word
   * - header read and statistics update on one statistics memory cycle
     - the header read goes first, the update waits a cycle
   * - header read and AHB access on one statistics memory cycle
     - the header read goes first
   * - statistics update and AHB access on one statistics memory cycle
     - the update goes first
   * - AHB read or write of a row whose port has an update in flight (from the cycle after the burst's last beat to the update's write)
     - the AHB access waits until the update's write is done, so a read returns the updated row and a write lands after it. An AHB write that is done before the burst's last beat is the row that the update averages. For a write whose address phase comes before the burst's last beat and which ends after it, either order can occur
   * - header of a port with a burst outstanding
     - rejected as ``busy``, so a header never reads a row under update
   * - two AHB accesses
     - taken one at a time, in bus order

Scan
----

``scan_en`` is the shift enable of every chain and the test enable of every clock gate. In functional mode it must be 0, and ``scan_out`` is then 0. In shift mode both clocks run at 100 MHz. Chain ``4t + c`` (``t`` 0 to 15, ``c`` 0 to 3) runs through chain ``c`` of tile ``t``. Chains 64 to 70 hold the top's ``clk`` flops and chain 71 its ``hclk`` flops. Each chain stays in one clock domain and holds at most 1,000 flops. A scan flop captures the complement of its chain predecessor's output where the layout's scan cell has only an inverted output, so the chain order and polarity are given with the layout.
