Paarl-SE interface
==================

Paarl-SE takes one beat of four complex bins per core-clock cycle from the range-transform block and returns one beat of four 16-bit strain values with their flags. Software sets the block up, commands baseline captures and reads the stored baselines over a 32-bit AXI4-Lite port. This note gives what can be seen at the ports and registers. It is written so that a testbench and a reference model can be built from it alone.

Ports
-----

Every port except the two clocks and the two resets is synchronous to the clock named in the table. The resets are asynchronous (see Resets). The core clock ``clk`` (SDC name ``core_clk``) runs at 104 MHz. The configuration clock ``cfg_clk`` runs at 52 MHz and is divided from the same source, with its rising edges on rising edges of ``clk``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     - 
     - core clock, 9.615 ns
   * - ``cfg_clk``
     - in
     - 1
     - 
     - configuration clock, 19.23 ns, in phase with ``clk``
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - core reset, active low
   * - ``cfg_rst_n``
     - in
     - 1
     - asynchronous
     - configuration reset, active low
   * - ``s_bin_tdata``
     - in
     - 128
     - ``clk``
     - four bins, core n in bits 32n+31:32n, I in the upper 16 bits and Q in the lower, both two's complement
   * - ``s_bin_tvalid``
     - in
     - 1
     - ``clk``
     - bin beat valid
   * - ``s_bin_tready``
     - out
     - 1
     - ``clk``
     - bin beat accepted when high with ``s_bin_tvalid``
   * - ``s_bin_tlast``
     - in
     - 1
     - ``clk``
     - last bin of a region
   * - ``s_bin_tuser``
     - in
     - 1
     - ``clk``
     - first bin of a region
   * - ``m_strain_tdata``
     - out
     - 64
     - ``clk``
     - four strain values, core n in bits 16n+15:16n, two's complement
   * - ``m_strain_tvalid``
     - out
     - 1
     - ``clk``
     - strain beat valid
   * - ``m_strain_tready``
     - in
     - 1
     - ``clk``
     - strain beat taken when high with ``m_strain_tvalid``
   * - ``m_strain_tlast``
     - out
     - 1
     - ``clk``
     - last strain value of a region
   * - ``m_strain_tuser``
     - out
     - 16
     - ``clk``
     - four flags per core, core n in bits 4n+3:4n
   * - ``s_axil_awaddr``
     - in
     - 16
     - ``cfg_clk``
     - write address, byte address of a 32-bit word
   * - ``s_axil_awvalid``, ``s_axil_awready``
     - in, out
     - 1
     - ``cfg_clk``
     - write address handshake
   * - ``s_axil_wdata``
     - in
     - 32
     - ``cfg_clk``
     - write data
   * - ``s_axil_wstrb``
     - in
     - 4
     - ``cfg_clk``
     - write byte strobes
   * - ``s_axil_wvalid``, ``s_axil_wready``
     - in, out
     - 1
     - ``cfg_clk``
     - write data handshake
   * - ``s_axil_bresp``
     - out
     - 2
     - ``cfg_clk``
     - write response, OKAY (0) or SLVERR (2)
   * - ``s_axil_bvalid``, ``s_axil_bready``
     - out, in
     - 1
     - ``cfg_clk``
     - write response handshake
   * - ``s_axil_araddr``
     - in
     - 16
     - ``cfg_clk``
     - read address
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - in, out
     - 1
     - ``cfg_clk``
     - read address handshake
   * - ``s_axil_rdata``
     - out
     - 32
     - ``cfg_clk``
     - read data
   * - ``s_axil_rresp``
     - out
     - 2
     - ``cfg_clk``
     - read response, OKAY (0) or SLVERR (2)
   * - ``s_axil_rvalid``, ``s_axil_rready``
     - out, in
     - 1
     - ``cfg_clk``
     - read data handshake
   * - ``scan_en``
     - in
     - 1
     - either
     - scan shift enable
   * - ``scan_mode``
     - in
     - 1
     - either
     - test mode, held at 0 in functional use
   * - ``scan_in``
     - in
     - 6
     - either
     - scan chain inputs
   * - ``scan_out``
     - out
     - 6
     - either
     - scan chain outputs

The block has no AXI ``prot`` signals and ignores ``s_axil_wstrb`` for command and status writes. A settings write with a strobe low leaves that byte unchanged.

Streams
-------

Both streams follow AXI4-Stream. ``m_strain_tvalid`` never waits for ``m_strain_tready``, and a beat once offered stays unchanged until it is taken. A sink may hold ``m_strain_tready`` low until it sees ``m_strain_tvalid``.

Regions
~~~~~~~

A region is a run of bins along the fiber. Its first beat carries ``s_bin_tuser`` = 1 and its last carries ``s_bin_tlast`` = 1. The bin index n counts from 0 at the first beat. A full region holds 1,536 bins.

* A beat with ``s_bin_tuser`` = 1 always starts a new region at index 0, even inside a region. The region it interrupts ends without ``m_strain_tlast``, and the framing bit of ``STATUS`` is set.
* A region ends after the beat with ``s_bin_tlast`` = 1 or after index 1535, whichever comes first. The strain beat of bin 1535 carries ``m_strain_tlast`` = 1 whether or not the input beat did.
* Beats outside a region (before the first ``s_bin_tuser`` after a reset, after a region has ended and before the next ``s_bin_tuser``) are accepted and discarded, and they set the framing bit.
* A beat with both ``s_bin_tuser`` and ``s_bin_tlast`` set is a region of one bin.

Each accepted region bin gives exactly one strain beat, in order, unless the region is a capture region. A capture region writes its bins into the baseline memories and gives no strain beats. The strain beat carries ``m_strain_tlast`` = 1 exactly when its bin ended its region.

Throughput and flow control
~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``m_strain_tready`` held high, the block accepts one beat every cycle, so consecutive full regions sent back to back give last strain beats 1,536 cycles apart. ``s_bin_tready`` falls only in these cases:

* either reset is active, or the settings are being sent to the lanes after a reset or a commit (after a commit, for at most 8 core cycles after its write response is offered);
* the output FIFO is close to full because the sink holds ``m_strain_tready`` low;
* a region start finds both configuration banks of the lanes in use, which happens only when a region shorter than the pipeline follows another short region or a region that a region start cut short, because a cut region keeps its bank until the first beat of the next processing region has left the lanes (a capture region between them releases nothing);
* a baseline window read has waited 64 cycles and takes one idle cycle (see Baseline window).

The latency from an input beat to its strain beat is not part of this interface. It differs between revisions, and Paarl-SE plan, Pipeline, gives each revision's measured figure.

Strain flags
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - TUSER bit
     - name
     - set on the strain value of bin n when
   * - 4c+0
     - window fill
     - n < g + 15, so that some input of the value comes from a window that was not yet full
   * - 4c+1
     - low amplitude
     - the amplitude of bin n, or of bin n-g where n >= g, is below the floor
   * - 4c+2
     - discontinuity
     - the tracker flagged a discontinuity at any bin m with n-g+1 <= m <= n
   * - 4c+3
     - clipped
     - the strain value was saturated

g is the gauge length of the region. The strain value is always sent, flagged or not.

Signal processing
-----------------

Each core's region is processed on its own, with the settings of the bank that the region loaded at its start (see Settings). All arithmetic is two's complement. ``a >>> s`` is an arithmetic shift right, which rounds towards minus infinity. ``wrap16(v)`` is v reduced modulo 2^16 into the range -32768 to 32767. Phase and angle values count 2^16 to one turn.

The reference model (``model/paarl_model.py``) computes every strain value and flag bit for bit as described here.

Mixer
~~~~~

Bin n of a core is x = (xi, xq) and its baseline word is b = (bi, bq), all 16-bit. The beat product is

    pi = xi*bi + xq*bq,   pq = xq*bi - xi*bq   (33-bit exact)

    P = (p + 2^12) >>> 13, for each part (20-bit)

Window sum
~~~~~~~~~~

    S(n) = sum of P(k) for k = max(0, n-15) .. n   (24-bit, with abs(S) <= 2^22)

Lag product and lag window
~~~~~~~~~~~~~~~~~~~~~~~~~~

The lag product works on P rounded to 18 bits, R = (P + 2) >>> 2 for each part, and is kept at full width:

    Li = Ri(n)*Ri(n-1) + Rq(n)*Rq(n-1),   Lq = Rq(n)*Ri(n-1) - Ri(n)*Rq(n-1)   (35-bit exact), with L(0) = 0

    LS(n) = sum of L(k) for k = max(0, n-15) .. n   (39-bit)

Forcing L(0) to zero keeps the previous region out of the lag sum. Because L grows with the square of the signal, LS is brought to the CORDIC's range by a shift common to both parts. With w(v) the width of v in two's complement without redundant sign bits (for v >= 0 the bit length of v plus one, for v < 0 the bit length of -v-1 plus one), the shift of bin n is s = max(0, max(w(LSi), w(LSq)) - 23), and the CORDIC inputs are LSi >>> s and LSq >>> s, both within 23 bits. Since L fits 34 bits and LS 38 bits, s never exceeds 15. The spectral shift then stays below a quarter of the fiber noise down to a window amplitude of about 1,024, where a fixed rounding of L left it zero below about 16,384. Below that amplitude the rounding of R sets its error, as the rounding of P sets the phase error.

CORDIC
~~~~~~

Both sums go through the same vectoring CORDIC. Its inputs X and Y are 24-bit. Internally x and y are 28-bit and z is 20-bit.

1. x = X*4, y = Y*4, z = 0.
2. If x < 0 and y >= 0, then (x, y, z) = (y, -x, 65536). If x < 0 and y < 0, then (x, y, z) = (-y, x, -65536).
3. For i = 0 to 15: if y >= 0, then x' = x + (y >>> i), y' = y - (x >>> i), z' = z + A(i). Otherwise x' = x - (y >>> i), y' = y + (x >>> i), z' = z - A(i).
4. The angle is wrap16((z + 2) >>> 2) and the magnitude is x >>> 2.

A(i) is round(atan(2^-i) * 2^18 / 2 pi):

.. list-table::
   :header-rows: 1

   * - i
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - A(i)
     - 32768
     - 19344
     - 10221
     - 5188
     - 2604
     - 1303
     - 652
     - 326
     - 163
     - 81
     - 41
     - 20
     - 10
     - 5
     - 3
     - 1

The phase of bin n is phi(n), the angle of S(n), and its amplitude A(n) is the magnitude of S(n), a 24-bit unsigned value that carries the CORDIC gain of about 1.647. The spectral shift sigma(n) is the angle of the shifted LS(n). The CORDIC of (0, 0) gives the angle 18,183 (the sum of A(i), rounded), which the model reproduces.

Unwrap tracker
~~~~~~~~~~~~~~

The tracker follows the phase along the fiber with a slope V (16-bit, phase change per bin). Its inputs for bin n are phi(n), sigma(n) and low(n) = (A(n) < F), where F is the amplitude floor.

At n = 0 the tracker starts with V(0) = 0, step(0) = 0 and no discontinuity. For n >= 1:

1. D = wrap16(phi(n) - phi(n-1)), the measured phase step.
2. e = wrap16(D - V(n-1)), the error against the prediction.
3. The error is over the threshold when ``abs(e) > T``. The comparison is exact for every e from -32768 to 32767 and every T from 0 to 65535, so ``abs(-32768)`` = 32768 is over every T below 32768 and no e is over a T of 32768 or more.
4. A discontinuity is flagged when the error is over the threshold or low(n) is set.
5. With a discontinuity the tracker reseeds from the spectral shift: V(n) = sigma(n) and step(n) = sigma(n). Otherwise V(n) = wrap16(V(n-1) + (e >>> k)) and step(n) = V(n-1) + e, a 17-bit value that is not wrapped.

The unwrapped phase is U(n) = U(n-1) + step(n) modulo 2^22, with U(0) = 0. Between two reseeds U differs from the true unwrapped phase by a constant, so only differences that span no reseed are meaningful, and the discontinuity flag marks the others.

Gauge and strain
~~~~~~~~~~~~~~~~

With gauge length g (1 to 16) the gauge difference is G(n) = U(n) - U(n-g) as a 22-bit signed value, with U(m) = 0 for m < 0. With strain scale K (16-bit unsigned)

    r = (G * K + 2^15) >>> 16

and the strain value is r clamped to -32768 .. 32767. The clipped flag is set when the clamp changed r.

Settings
--------

Software writes settings into a staging copy. A commit copies the whole staging copy at once into the committed set and sends it to the lanes. When a region's first bin enters a lane, the lane loads its copy of the committed set into the free one of its two configuration banks, and every stage works on that region with that bank. Writes and commits never change a region once its first bin has entered the lanes.

A region start can wait in the input buffer (for a free bank, for a settings send or behind a full output FIFO) and takes the set that the lanes hold when it leaves the buffer. No start leaves it while a set is being sent, so a region takes a whole set, never a mixture. A start accepted before a commit's write response therefore takes the old or the new set, and one accepted before a configuration reset reaches the core domain takes the old set or the defaults. A start accepted after the response takes the new set. Software can therefore change related settings (gauge length and scale) with several writes and one commit.

The committed set is sent to the lanes again after every reset, so the lanes always hold what the register file holds: after a core reset they get the register file's committed set, and after a configuration reset the defaults. ``s_bin_tready`` stays low until the set has arrived.

Registers
---------

The map covers 16-bit byte addresses. Every register is 32 bits wide and word aligned, and the two lowest address bits are ignored. Reserved bits read 0 and ignore writes. A read that ends with SLVERR returns 0. An access to an address that is not in the table, or a write to a read-only address, ends with SLVERR and changes nothing.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x5053_0400
     - [31:16] 0x5053, [11:8] ``LANES``
   * - 0x0008
     - ``COMMAND``
     - WO
     - 0
     - [0] commit, [1] capture; reads 0
   * - 0x000C
     - ``STATUS``
     - RO, write clears
     - 0
     - [0] core in reset, [1] capture armed, [2] capture done, [3] framing
   * - 0x0010
     - ``THRESHOLD``
     - RW
     - 0x0000_2000
     - [15:0] T, error threshold in 2^-16 turn
   * - 0x0014
     - ``FLOOR``
     - RW
     - 0x0000_0100
     - [23:0] F, amplitude floor in CORDIC magnitude units
   * - 0x0018
     - ``GAUGE``
     - RW
     - 0x0000_0007
     - [3:0] gauge length g minus 1
   * - 0x001C
     - ``SCALE``
     - RW
     - 0x0000_1000
     - [15:0] K, strain scale
   * - 0x0020
     - ``SLOPE_GAIN``
     - RW
     - 0x0000_0003
     - [2:0] k, slope update shift
   * - 0x8000 to 0xFFFC
     - ``BASELINE``
     - RO
     - 
     - baseline word of core c, bin b at 0x8000 + c*0x2000 + b*4, {I, Q}

The settings registers read back the staging copy. Reading them shows what the next commit will send, not what a running region uses.

A write acts (updates a register, commits, or sends a command to the core domain) on the third ``cfg_clk`` edge after the later of its address and data handshakes, and its response is offered on the fourth edge after that handshake. A write that sends a command (a commit, an accepted capture or a ``STATUS`` clear) waits for the core domain to take it, so its response is offered on the fifth edge, or on the sixth when a core reset begins meanwhile. A read other than a window read is answered on the first edge after its address handshake. A read that meets a write to the same register returns the old or the new value, and the new value once the write's response has been given.

``COMMAND``
~~~~~~~~~~~

A write with bit 0 set commits the staging copy. A write with bit 1 set arms a capture, so that a later region start becomes a capture region. A region start takes the capture arm when its first beat is accepted at the port. A start accepted before the write response may or may not become the capture region, and the first one accepted after it does. Both bits may be set together, and each then acts as it would alone. The write response is given once the command has reached the core domain, so a following command or region start sees it.

While the core is in reset, a write with bit 1 set ends with SLVERR and arms nothing. A commit in core reset is accepted with OKAY, also when bit 1 is set beside it (the response is then SLVERR). It updates the committed set, which the lanes receive when the core reset ends. A write with neither bit set ends with OKAY and does nothing.

The register file sees the core reset through a register copy and judges a write or a window read by that copy when the request acts, so a request that acts up to six core cycles after ``rst_n`` changes can meet either state.

``STATUS``
~~~~~~~~~~

Bit 0 is 1 while the register file's copy of the core reset is asserted (see ``COMMAND``). Bit 1 is 1 from an accepted capture command until the first beat of the capture region is accepted. Bit 2 is set when a capture region has written its last bin. A capture region that a new region start interrupts writes the bins it received and does not set bit 2. Bit 3 is set when a beat is discarded or a region starts inside another. Bits 2 and 3 stay set until any write to ``STATUS``, which clears them with OKAY. A set in the same core cycle as the clear wins. Either reset clears them. A read gives every bit as it stood when the read address was taken.

Bits 2 and 3 are set, and a captured word is written, when the beat that causes them leaves the input buffer. While ``m_strain_tready`` is held high this happens within 64 core cycles of the beat's handshake, not counting the cycles in which ``s_bin_tready`` is low. Back-pressure on the strain stream can delay it further.

Baseline window
~~~~~~~~~~~~~~~

A read of ``BASELINE`` returns the stored word of core c at bin b. Bins 1,536 to 2,047 of each core's window end with SLVERR. The word reads as it was captured, {I, Q}. Before the first capture since power-up the words are undefined.

The baseline memory of a bin is also read by processing and written by capture. A window read is served in a cycle in which the lane neither reads nor writes that memory, which includes every stalled or idle cycle. When a window read has waited 64 core cycles, ingress sends no beat to the lanes for one cycle, and that idle cycle serves the read when it reaches the memory. A window read therefore returns within 200 core cycles of its address handshake, and the testbench checks that bound. A window read that meets a capture of the same bin returns either the old or the new word.

One read is in progress at a time. The read channel holds ``s_axil_arready`` low from a read's address handshake until its response has been taken, and for a window read until the answer has come back from the lane. The write channel likewise takes one write at a time and holds ``s_axil_awready`` and ``s_axil_wready`` low until the write response has been taken.

Resets
------

Both clocks always run. Each reset pin is asynchronous and is taken through a two-stage synchronizer in its own domain, so the logic enters and leaves reset just after the second edge of its clock after the pin changes. The handshake outputs of the ports behind a reset (``s_bin_tready`` and ``m_strain_tvalid`` for ``rst_n``, the AXI4-Lite ready and valid outputs for ``cfg_rst_n``) are also gated by the pin itself, so no port handshakes while its reset pin is low. A transfer that is in flight when the pin falls is abandoned without a response, and the table gives what an AXI4-Lite request taken before the fall may still do.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - what it does alone
   * - ``rst_n``
     - 16 ``clk`` cycles
     - Empties the lanes, the output FIFO and the input buffer, so beats in flight are lost. Clears both configuration banks, the lanes' settings, the capture arm and ``STATUS`` bits 2 and 3. Neither stream handshakes while it is low. The register file keeps its contents, answers a capture command or a window read with SLVERR, and ends with SLVERR a window read that the lane has not yet answered. After release the committed set is sent to the lanes, and ``s_bin_tready`` rises within 64 ``clk`` cycles.
   * - ``cfg_rst_n``
     - 8 ``cfg_clk`` cycles
     - Returns every register to its reset value and the AXI4-Lite port to idle. The port accepts nothing while it is low, and transfers in flight are abandoned without a response. A request whose handshake comes at or after the fall of the pin never acts. A request taken before the fall may or may not act before the reset reaches the register file, and it acts whole or not at all. The core domain gets a synchronized copy, which cancels a window read waiting there, drops its response, clears the capture arm and marks the lanes' settings stale, so ``s_bin_tready`` is low. Regions already in the lanes run on with their banks. After release the defaults are sent to the lanes and ``s_bin_tready`` rises within 64 ``clk`` cycles.

The AXI4-Lite port accepts its first request on the third ``cfg_clk`` edge after ``cfg_rst_n`` rises, and a request held from the first cycle completes normally. The bin stream can accept its first beat once the settings have reached the lanes. Both resets must be asserted across any change of ``scan_mode``. While ``scan_mode`` is 1 the synchronizers are bypassed, so each reset acts on the logic at once and ends at once, and the AXI4-Lite port can take a request on the first ``cfg_clk`` edge after ``cfg_rst_n`` rises.

Scan
----

In scan shift, ``scan_mode`` and ``scan_en`` are 1, both clock ports carry the tester's 25 MHz clock in phase, every clock gate is open, the reset synchronizers are bypassed so the tester drives the resets, and the memories are deselected. Six chains run from ``scan_in[i]`` to ``scan_out[i]``: chains 0 to 3 hold the lanes, chain 4 the rest of the core clock domain and chain 5 the configuration clock domain. The tester applies scan inputs 10 ns after the rising edge and samples scan outputs 30 ns after it.

Sizing parameter
----------------

``LANES`` is 4 or 2. At 2, lane 0 serves cores 0 and 1 and lane 1 serves cores 2 and 3, one core in each cycle, and the block accepts one beat every second cycle. Outputs are the same at both settings. ``LANES`` = 3 stops elaboration, because four cores do not divide over three lanes and three lanes would run at the half rate of two. Each lane holds three 512x32 memories per core it serves, so both settings use twelve.
