Catbird-VPC interface
=====================

This is what the design shows at its ports and registers. Times are for the
func mode unless a row says otherwise.

Top ports
---------

Module ``catbird_vpc``.

============= ==== ===== ====== ===============================================
Port          Dir  Width Edge   Description
============= ==== ===== ====== ===============================================
clk           in   1     north  sample clock, 903.5 ps
rst_n         in   1     north  clk-domain reset, active low, asynchronous
in_valid      in   1     north  a block is presented on in_samples
in_samples    in   384   north  sample k at bits 8k+7:8k, sample 0 oldest
out_valid     out  1     south  a block of codes is on out_codes
out_codes     out  384   south  code k at bits 8k+7:8k, in lane order
pclk          in   1     west   APB clock, 10 ns
presetn       in   1     west   APB reset, active low, asynchronous
psel          in   1     west   APB select
penable       in   1     west   APB enable
pwrite        in   1     west   APB direction, 1 for a write
paddr         in   12    west   APB byte address
pwdata        in   32    west   APB write data
pstrb         in   4     west   APB write strobes, one per byte
prdata        out  32    west   APB read data, zero outside a completing cycle
pready        out  1     west   APB ready
pslverr       out  1     west   APB error, valid with pready
scan_en       in   1     west   scan shift enable
scan_mode     in   1     west   scan mode, 1 in shift mode
scan_in       in   18    west   scan chain inputs
scan_out      out  18    west   scan chain outputs
============= ==== ===== ====== ===============================================

Sample pins run from west to east in sample order, so that each tile's samples
lie above it and its codes below it.

================================ =============================================
Timing item                      Value
================================ =============================================
in_valid, in_samples             input delay 407 ps from clk (45%)
out_valid, out_codes             output delay 587 ps to clk (65%)
APB inputs and outputs           5 ns from and to pclk
scan_in, scan_out (shift)        2 ns from and to clk or pclk
latency                          out_valid 10 cycles after in_valid
throughput                       one block per cycle
================================ =============================================

Port delays count from the mean clock arrival at the top's registers.

Tile ports
----------

Module ``vpc_tile``; instances ``u_tile[0]`` to ``u_tile[7]`` from west to
east. The tiles are an instance array, because a generate loop would name them
``u_tile[0].<instance>`` in the netlist.

============= ==== ===== ====== ===============================================
Port          Dir  Width Edge   Description
============= ==== ===== ====== ===============================================
clk           in   1     north  sample clock
rst_n         in   1     north  synchronous reset, active low, from the tree
feed_valid    in   1     north  the feeder holds a valid block
feed_samples  in   168   north  x[6t-15] to x[6t+5], oldest in bits 7:0
kset_load     in   1     north  load kset_data into the set in force
kset_data     in   64    north  kernel set
scan_en       in   1     north  scan shift enable, clock-gate test enable
scan_in       in   2     north  scan chain inputs
scan_out      out  2     north  scan chain outputs
xchg_in       in   24    west   products from the tile to the west
xchg_out      out  24    east   products for the tile to the east
code_out      out  48    south  code of lane i at bits 8i+7:8i, registered
============= ==== ===== ====== ===============================================

``xchg_out`` bits ``8(3q + j) + 7`` down to ``8(3q + j)`` carry ``p[j]`` of
lane ``5 - q``, for ``q`` from 0 to ``P - 2``, from the tile's stage-5
register; the width is ``24(P - 1)``. ``xchg_in`` uses the same order, and the
two lie at matching heights on the west and east edges.

Register map
------------

Registers are 32 bits wide at word addresses; ``paddr[1:0]`` must be 0. Every
register lives in the clk domain and every access crosses the handshake.

======= ========= ====== ======================================================
Address Name      Access Fields
======= ========= ====== ======================================================
0x000   STATUS    R, W1C bit 0 serving bank; bit 1 loaded; bits 14:8 index in
                         force; bit 16 clk reset seen (write 1 to clear)
0x004   BANK      RW     bit 0 serving bank
0x008   SWAP      RW     bits 6:0 set index; a write starts a swap, a read
                         returns the index in force
0x400   SET_LO[i] RW     at 0x400 + 8i: bits 31:0 of set i of the load bank
0x404   SET_HI[i] RW     at 0x404 + 8i: bits 63:32 of set i of the load bank
======= ========= ====== ======================================================

Unlisted bits read as 0 and ignore writes. A field is written only when the
``pstrb`` bit of its byte is set, so a write to ``SWAP`` with ``pstrb[0]`` low
starts no swap and a write to ``BANK`` with ``pstrb[0]`` low flips nothing.

============ ============ ====================================================
Field        Reset value  Meaning
============ ============ ====================================================
serving bank 0            bank that swaps read; the other is the load bank
loaded       0            a swap has completed since the last clk reset
index        0            index of the set in force in the serving bank
reset seen   1            set by every clk-domain reset, cleared by software
============ ============ ====================================================

Only a clk-domain reset changes these fields; the SRAM contents survive both
resets. After a clk-domain reset the set in force is all zeros whatever the
index reads, which ``loaded = 0`` shows.

Set access
~~~~~~~~~~

A write to ``SET_LO[i]`` merges the strobed bytes into bits 31:0 of the
64-bit staging register. A write to ``SET_HI[i]`` merges the strobed bytes
into bits 63:32 of the staging register and then writes the whole staging
register to set ``i`` of the load bank. The index of a ``SET_LO`` write does
not matter; the commit uses the index of the ``SET_HI`` write. The staging
register is not cleared by a commit and is cleared by a clk-domain reset.
A ``SET_HI`` write commits the staging register whatever its strobes.
Reads of ``SET_LO[i]`` and ``SET_HI[i]`` return the stored set, never the
staging register.

Errors
~~~~~~

A transfer completes with ``pslverr`` and has no effect when:

- ``paddr[1:0]`` is not 0;
- the address is not in the map (0x00C to 0x3FC, 0x800 to 0xFFC);
- the APB half sees the clk domain in reset at the edge at which it would
  take the transfer.

A transfer that the APB half took before a reset of the clk domain met it
also completes with ``pslverr``, as Ordering and races gives, and may have
had its effect. ``prdata`` is 0 on an error and on every write.

APB timing
~~~~~~~~~~

The APB half takes a transfer in its setup phase, holds it and raises the
request. ``pready`` is driven low until the acknowledge has been
synchronized, and is then high for one cycle with ``prdata`` and ``pslverr``.
The APB half takes the next transfer only after the acknowledge has returned
low. At the clocks of func mode, counted in pclk cycles, setup phase and
completing cycle included:

- a transfer takes 5 cycles, or 6 when its setup phase directly follows the
  completing cycle of a transfer that the clk half's acknowledge completed
  (normally, or with pslverr for its address), since that acknowledge is
  then still high at its setup edge and the APB half takes it one edge
  later;
- one refused because the APB half sees the clk domain in reset takes 2,
  or 2 to 3 when its setup phase directly follows the completing cycle of a
  transfer that the acknowledge completed: 2 when the APB half already sees
  the reset at its setup edge, 3 when it sees it only at the edge after,
  since a refusal does not wait for the acknowledge to return low;
- one that the APB half took and a reset of the clk domain then met takes
  4 to 6, or 5 to 7 when it was taken one edge after its setup edge.

A transfer that a reset of the clk domain meets, refused or taken, thus
takes 2 to 7 cycles. The counts follow the APB half's own edges and hold for
any delay of ``rst_n`` within the 900 ps that the constraints allow from the
pin to the synchronizer; the delay decides only which of the cases a
transfer falls into.

Ordering and races
------------------

Every APB command passes the one crossing and is carried out in the clk
domain in program order, one at a time.

=================================== ===========================================
Case                                Outcome
=================================== ===========================================
flip, then a set write              the write goes to the new load bank
set write, then a flip              the written set is in the new serving bank
flip, then a swap                   the swap reads the new serving bank
swap, then a flip                   the set in force stays; later swaps read
                                    the new serving bank
flip to the serving bank            no change
swap during a bubble                kept by every tile; the next valid block
                                    uses it
two swaps within one bubble         the second set is in force for the next
                                    valid block
swap during traffic                 one block is the first with the new set,
                                    the same block in every tile; blocks
                                    presented after the transfer completes
                                    use it
rst_n during a transfer             the transfer completes normally if its
                                    acknowledge reached the APB half before
                                    the clk domain's reset did, and with
                                    pslverr otherwise, even where the clk half
                                    had carried it out; any effect on clk
                                    registers is cleared by the reset except
                                    an SRAM write, which stays whole or
                                    absent whatever the response
presetn during a transfer           the transfer ends. A transfer whose
                                    setup edge follows presetn's fall by at
                                    least 900 ps is never carried out; one
                                    whose setup edge comes earlier may be
                                    carried out
in_valid in the first cycle after   ignored for 4 edges, as under Resets in
rst_n rises                         the specification
APB access in the first cycle after completes with pslverr
rst_n rises
APB access in the first cycle after waits with pready low, then completes
presetn rises                       normally
=================================== ===========================================
