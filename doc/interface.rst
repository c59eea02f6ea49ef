Buller-SRPE interface specification
===================================

Buller-SRPE translates RDMA memory keys for the four transport lanes and acts
as the SRP initiator for the host. A lane sends a request with an R_Key, a
virtual address and a length, and gets back a physical address and the
number of bytes it may move at that address, or an error status. On the SRP
side the engine turns each host request into an SRP_CMD IU for the send queue
engine and turns each SRP_RSP IU from the receive queue engine into a host
completion.

Internal structure is described in the design specification and matters
here only where it decides an order or a limit.

Clocks and resets
-----------------

========== ============ ==========================================================
clock      frequency    ports
========== ============ ==========================================================
core_clk   1.0625 GHz   every port except ``apb_*`` and the test ports
apb_pclk   100 MHz      ``apb_*``
========== ============ ==========================================================

The two clocks are asynchronous to each other. Every input is sampled and
every output is driven on the rising edge of its clock. Each domain has its
own active-low reset, asserted asynchronously and released through a
synchronizer in the engine:

============= ========== ===============================================================
reset         domain     minimum length
============= ========== ===============================================================
core_rst_n    core_clk   8 ``apb_pclk`` periods (80 ns) low, with both clocks running
apb_presetn   apb_pclk   8 ``apb_pclk`` periods (80 ns) low, with both clocks running
both          both       8 ``apb_pclk`` periods (80 ns) low together, both clocks running
============= ========== ===============================================================

These lengths cover the reset synchronizers, the registered reset tree to the
slices and the command handshake between the domains. After any reset of the
minimum length the engine is in its reset state whatever state it started
from, apart from the staging registers, which have no reset (see Registers).

The core domain is shared with the transport lanes, the DMA engine and the
queue engines, so ``core_rst_n`` resets them as well. After a core reset the
engine never sees a walk return, walk credit or SRP_RSP that belongs to
traffic from before it.

Core reset
~~~~~~~~~~

A core reset discards every descriptor and cached translation, every request
and walk in flight, the tag table, the SRP request-limit credit and all other
SRP state, and every counter. No result or completion is produced for work
that was in flight, and the host must treat every outstanding request id as
lost. CTRL and the staging registers keep their values.

From the fourth ``core_clk`` rising edge after ``core_rst_n`` falls until the
reset ends, every core-domain ready and valid output is low and walk returns
and walk credits are ignored. A transfer completed in the cycles between the
fall of ``core_rst_n`` and that edge is lost with the rest of the state.

After release each slice writes zeros to its three SRAMs, which takes 256
cycles. ``tpN_req_ready`` stays low until every slice has finished its clear,
so no translation result is valid earlier than 256 cycles after release. A
request offered in the first cycle after release is taken when
``tpN_req_ready`` rises and completes normally. The slice enables are taken
again from CTRL before the clear ends.

After release ``iu_rsp_ready`` rises within a few cycles. Every SRP_RSP is
then stale, since the tag table is empty. ``host_req_ready`` stays low until
software has loaded the request limit with LOAD_SRP_LIMIT, which in turn
runs only once the clear has ended.

A command that is running on the APB side while the core is in reset, or
that is written while the APB side sees the core in reset, completes with
STATUS failed (see Command rules).

APB reset
~~~~~~~~~

An APB reset alone returns CTRL, STATUS and the handshake of the APB side to
their reset values. CTRL global enable returns to 0, so from a few
``core_clk`` cycles after ``apb_presetn`` falls every new translation returns
DISABLED until software sets the enable again. Translations, walks, SRP
traffic, counters and descriptors in the core domain are not otherwise
affected.

While ``apb_presetn`` is low (as seen by the engine, from the first
``apb_pclk`` rising edge after it falls) ``apb_pready`` is low, so no APB
transfer completes, and ``apb_prdata`` and ``apb_pslverr`` are 0.
``apb_pready`` rises one edge after the engine's synchronized reset ends. A
transfer started in the first cycle after ``apb_presetn`` rises therefore gets
one or two wait states, depending on where the release falls against
``apb_pclk``, and then completes normally. This is the
only case with wait states.

A command that the core is still running when the APB reset arrives runs to
its end in the core. A command written after the APB reset waits behind it,
and the old command's completion is never reported as the new command's
done.

Handshakes
----------

Every stream uses valid and ready on ``core_clk``. A transfer happens on a
rising edge at which both are high. Once the sender raises valid it holds
valid high and the data (and ``last``) stable until the transfer. Ready may
rise and fall at any time, and a sender must not wait for ready before
raising valid. The engine follows the same rules on its own outputs. Data
outputs carry meaning only while their valid is high. Every top port is
registered next to its pin inside the engine.

The result ports ``tpN_res_*`` follow one more rule, the lane rule. A lane
keeps ``tpN_res_ready`` low only for flow control of its own and never while
waiting on another port, and ``tpN_res_ready`` is never low for more than 64
consecutive cycles while ``tpN_res_valid`` is high. The engine relies on this
to finish invalidations (see Command rules). Results for a port wait only on
that port, so a stalled lane never holds back the results of another.

The walk port has no ready. It uses credits for requests and never refuses a
return:

* The engine holds 16 walk request credits after core reset and sends a walk
  request only while it holds a credit. Each request costs one credit.
* Each cycle with ``walk_req_credit`` high returns one credit. The DMA engine
  may pulse it in every cycle and need not tie credits to returns, but never
  returns more credits than the requests it has taken.
* Every walk request gets exactly one return, in any order relative to other
  requests, at most one return per cycle. ``walk_rsp_tag`` is the tag of the
  request it answers. A return for a tag with no request outstanding is a
  protocol error of the DMA engine.
* ``walk_rsp_valid`` is taken in every cycle it is high.

APB is APB3 without ``pstrb`` or ``pprot``. Outside reset and the first
cycles after it (see APB reset) ``apb_pready`` is high, so every transfer ends
in its first access cycle.

Ports
-----

``N`` is 0 to 3. All widths are in bits.

=================== === ===== ======== ==============================================================
port                dir width clock    meaning
=================== === ===== ======== ==============================================================
core_clk            in  1              core clock
core_rst_n          in  1     async    core reset, active low
apb_pclk            in  1              APB clock
apb_presetn         in  1     async    APB reset, active low
tpN_req_valid       in  1     core_clk translation request valid
tpN_req_ready       out 1     core_clk translation request ready
tpN_req_data        in  128   core_clk translation request (Translation formats)
tpN_res_valid       out 1     core_clk translation result valid
tpN_res_ready       in  1     core_clk translation result ready (lane rule applies)
tpN_res_data        out 96    core_clk translation result (Translation formats)
host_req_valid      in  1     core_clk host request beat valid
host_req_ready      out 1     core_clk host request beat ready
host_req_data       in  256   core_clk host request beat (Host formats)
host_req_last       in  1     core_clk last beat of a host request
host_cpl_valid      out 1     core_clk host completion valid
host_cpl_ready      in  1     core_clk host completion ready
host_cpl_data       out 128   core_clk host completion (Host formats)
iu_cmd_valid        out 1     core_clk SRP_CMD beat valid
iu_cmd_ready        in  1     core_clk SRP_CMD beat ready
iu_cmd_data         out 256   core_clk SRP_CMD bytes (SRP_CMD)
iu_cmd_last         out 1     core_clk last beat of an SRP_CMD
iu_rsp_valid        in  1     core_clk SRP_RSP beat valid
iu_rsp_ready        out 1     core_clk SRP_RSP beat ready
iu_rsp_data         in  256   core_clk SRP_RSP bytes (SRP_RSP)
iu_rsp_last         in  1     core_clk last beat of an SRP_RSP
walk_req_valid      out 1     core_clk walk read request, sent only with a credit
walk_req_data       out 128   core_clk walk read request (Page walks)
walk_req_credit     in  1     core_clk pulse, returns one walk request credit
walk_rsp_valid      in  1     core_clk walk return valid, never refused
walk_rsp_data       in  256   core_clk four 64-bit table entries
walk_rsp_tag        in  7     core_clk tag of the request answered
walk_rsp_error      in  1     core_clk the read failed
apb_psel            in  1     apb_pclk APB select
apb_penable         in  1     apb_pclk APB enable
apb_pwrite          in  1     apb_pclk APB write
apb_paddr           in  12    apb_pclk byte address, bits [1:0] ignored
apb_pwdata          in  32    apb_pclk write data
apb_prdata          out 32    apb_pclk read data
apb_pready          out 1     apb_pclk high outside APB reset
apb_pslverr         out 1     apb_pclk error response (Registers)
scan_en             in  1     static   scan shift enable, low in functional mode
test_mode           in  1     static   test mode, low in functional mode
scan_in             in  17    chain    scan chain inputs
scan_out            out 17    chain    scan chain outputs
=================== === ===== ======== ==============================================================

Translation
-----------

Formats
~~~~~~~

Fields are listed from bit 0 upward.

=========== ========= ======================================================
field       bits      meaning
=========== ========= ======================================================
tag         [15:0]    the lane's own tag, returned unchanged in the result
rkey        [47:16]   R_Key
va          [111:48]  virtual address
length      [124:112] bytes requested, 1 to 4096
write       [125]     1 for an RDMA write (remote write access), 0 for a read
reserved    [127:126] ignored
=========== ========= ======================================================

=========== ========= ======================================================
field       bits      meaning
=========== ========= ======================================================
tag         [15:0]    tag of the request
status      [19:16]   status code (below)
pa          [63:20]   44-bit physical address, 0 unless status is OK
granted     [76:64]   bytes granted at ``pa``, 0 unless status is OK
reserved    [95:77]   0
=========== ========= ======================================================

====== ========== =============================================================
code   status     cause
====== ========== =============================================================
0      OK         translated
1      KEY        key index of 2048 or more, descriptor not valid, key byte differs
2      ACCESS     write without remote write, or read without remote read
3      BOUNDS     request outside the region or the 48-bit VA space
4      WALK_ERROR a table entry was not present, or a walk read failed
5      DISABLED   the slice is disabled
====== ========== =============================================================

The R_Key splits into the key index ``rkey[31:8]`` and the key byte
``rkey[7:0]``. Bits ``rkey[10:8]`` select one of eight slices and
``rkey[18:11]`` are the local key within it, so the key index of a valid key
is ``{local key, slice}`` and ARG of a command uses the same 11 bits. The
engine treats the lane tag as opaque, so two requests with the same tag are
both translated.

Region descriptors are written through the staging registers DESC0 to DESC3
(DESC0 holds bits [31:0]):

============== ========= ======================================================
field          bits      meaning
============== ========= ======================================================
valid          [0]       descriptor valid
generation     [3:1]     kept by the hardware, ignored when written
key byte       [11:4]    must equal ``rkey[7:0]``
remote read    [12]      reads allowed
remote write   [13]      writes allowed
base           [61:14]   48-bit base VA of the region
length         [93:62]   region length in bytes
root           [125:94]  4 KiB frame number of the page directory
reserved       [127:126] ignored
============== ========= ======================================================

Checks
~~~~~~

Each request is checked in this order, and the first check that fails gives
the status:

1. DISABLED when CTRL global enable is 0 or the enable of the slice named by
   ``rkey[10:8]`` is 0.
2. KEY when ``rkey[31:19]`` is not 0 (key index 2048 or more), the descriptor
   is not valid, or ``rkey[7:0]`` differs from the key byte.
3. ACCESS when ``write`` is 1 and remote write is 0, or ``write`` is 0 and
   remote read is 0.
4. BOUNDS when any of these holds:

   * ``va[63:48]`` is not 0,
   * ``length`` is 0 or more than 4096,
   * ``va < base``,
   * ``va + granted > base + region length``, computed without overflow,
   * the page index is 2^20 or more.

5. WALK_ERROR when a walk for the page fails (Page walks).

The granted length is ``min(length, 4096 - va[11:0])``, so a request that
crosses a 4 KiB page end is granted the bytes up to that end and the lane
asks again for the rest. Note that the bounds check uses the granted length,
so such a request passes when its granted part lies inside the region. The
page index is ``va[47:12] - base[47:12]``. A request that passes every check
gets ``pa = {frame, va[11:0]}``, where ``frame`` is the 32-bit frame of the
page's leaf table entry.

Page walks
~~~~~~~~~~

A request that passes the checks and misses in the translation cache walks a
two-level table. The directory entry is read at
``(root << 12) + 8 * (page index >> 9)`` and the leaf entry at
``(directory frame << 12) + 8 * (page index & 511)``, both modulo 2^44. Each
read is one walk request for the 32-byte aligned block that holds the entry,
and the leaf read is sent only after the directory return.

=============== ========== ==================================================
field           bits       meaning
=============== ========== ==================================================
address         [43:0]     byte address of the entry with bits [4:0] cleared
tag             [50:44]    ``{slice[2:0], walk number[3:0]}``
reserved        [127:51]   0
=============== ========== ==================================================

The return holds the 32 bytes at that address, entry ``k`` in
``walk_rsp_data[64k+63:64k]``. The engine uses entry ``k = e[4:3]``, where
``e`` is the entry address before its low five bits are cleared. A table
entry is 64 bits:

=========== ========= ======================================================
field       bits      meaning
=========== ========= ======================================================
present     [0]       entry present
frame       [43:12]   4 KiB frame number
reserved    other     ignored
=========== ========= ======================================================

A walk ends with WALK_ERROR when either entry is not present or either return
has ``walk_rsp_error`` set. A failed walk fills nothing, every request waiting
on it completes with WALK_ERROR, and a later request to that page walks
again. A request for the page accepted up to 2 cycles after the cycle in
which the failing return is valid on ``walk_rsp_*`` can still join the walk
and complete with WALK_ERROR. A good leaf return fills the cache, and later requests to the page hit
until the entry is evicted or the key is invalidated.

The engine never reads a table entry again while its translation is cached,
so a change to a page table is seen only after an invalidation of the key.
A testbench must keep the tables of a key fixed from its descriptor write
to its invalidation, or accept either frame.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

Latency is counted in ``core_clk`` cycles from the rising edge that accepts a
request to the first rising edge at which its result is valid. A hit with
nothing else in flight and ``tpN_res_ready`` high takes 12 cycles. The limit
is 13. While a sweep pass runs in its slice, such a hit can take 13 cycles.

Each slice takes one hit per cycle, and the four ports together give four
hits per cycle when their keys spread over the slices, no two ports offer one
slice in the same cycle and every lane keeps its result ready high. With the
keys of every port spread uniformly at random over the eight slices, the
four ports give at least 3.96 hits per cycle. The hit
rate of a slice drops by one for each cycle it spends on a fill, a completion
of a waiting request, a replay or a management command. While
an invalidation sweep is pending a slice keeps one cycle in 16 for it, so it
takes at most 15 hits in 16 cycles. Misses are limited by the walk port and
the walk return latency.

Every accepted request gets exactly one result, provided every walk request
gets its return and every lane follows the lane rule.

SRP side
--------

Host formats
~~~~~~~~~~~~

A host request is a header beat followed by ``ceil(n / 2)`` descriptor beats,
with ``host_req_last`` on the final beat. With ``n = 0`` the header beat
carries ``last``.

=========== ========= ======================================================
header      bits      meaning
=========== ========= ======================================================
request id  [15:0]    returned in the completion
n           [20:16]   descriptor count, 0 to 16
direction   [24]      1 data-out, 0 data-in
LUN         [127:64]  64-bit LUN
CDB         [255:128] 16 CDB bytes, byte ``k`` in ``[135+8k:128+8k]``
reserved    other     ignored
=========== ========= ======================================================

A descriptor beat holds two 128-bit descriptors, the first in bits [127:0]
and the second in bits [255:128]. When ``n`` is odd the second half of the
last beat is ignored. A request always ends on the beat with
``host_req_last``, so a malformed request never disturbs the next one:

* a count above 16 is taken as 16,
* descriptor beats beyond ``ceil(n / 2)`` are taken and dropped,
* a ``last`` before ``ceil(n / 2)`` descriptor beats gives an SRP_CMD with the
  descriptors received, whose count is twice the number of descriptor beats,
* a header beat with ``last`` gives an SRP_CMD with ``n = 0``.

=========== ========= ======================================================
descriptor  bits      meaning
=========== ========= ======================================================
VA          [63:0]    virtual address
R_Key       [95:64]   R_Key
length      [127:96]  length in bytes
=========== ========= ======================================================

A completion is one 128-bit transfer:

=================== ========= =================================================
field               bits      meaning
=================== ========= =================================================
request id          [15:0]    from the host request
status              [23:16]   SCSI status, byte 19 of the SRP_RSP
flags               [31:24]   byte 18 of the SRP_RSP
data-out residual   [63:32]   bytes 20 to 23 of the SRP_RSP, as a number
data-in residual    [95:64]   bytes 24 to 27 of the SRP_RSP, as a number
reserved            [127:96]  0
=================== ========= =================================================

SRP_CMD
~~~~~~~

An IU is a byte stream. Byte ``b`` is in beat ``b / 32`` at bits
``[8(b mod 32)+7 : 8(b mod 32)]``, so byte 0 is ``iu_cmd_data[7:0]`` of the
first beat. ``iu_cmd_last`` marks the final beat, and bytes of the final beat
past the end of the IU are 0. Multi-byte fields are big-endian, with the
most significant byte at the lowest byte number.

======= ===== ======================================================================
bytes   size  contents
======= ===== ======================================================================
0       1     opcode 0x02
1       1     solicited notification flags, 0
2-4     3     reserved, 0
5       1     formats, DATA-OUT in bits [7:4] and DATA-IN in bits [3:0]
6       1     data-out descriptor count
7       1     data-in descriptor count
8-15    8     tag, the tag table entry number 0 to 31
16-19   4     reserved, 0
20-27   8     LUN, header bits [127:64]
28      1     reserved, 0
29      1     task attribute, 0 (simple)
30      1     reserved, 0
31      1     additional CDB length, 0
32-47   16    CDB, byte ``32+k`` is CDB byte ``k``
48-55   8     table descriptor VA, 0
56-59   4     table descriptor handle, 0
60-63   4     table descriptor length, ``16n``
64-67   4     total length, the sum of the ``n`` descriptor lengths modulo 2^32
68-     16n   partial memory descriptor list, descriptor ``i`` at ``68 + 16i``
======= ===== ======================================================================

Each list entry is the host descriptor in SRP order: VA (8 bytes), R_Key
(4 bytes) and length (4 bytes). The partial list holds every descriptor of
the request, so the target never needs to fetch the table, and the table
descriptor's VA and handle are 0.

For a data-out request the formats byte is 0x20, byte 6 is ``n`` and byte 7
is 0. For a data-in request the formats byte is 0x02, byte 6 is 0 and byte 7
is ``n``. With ``n = 0`` the formats and both counts are 0 and the IU ends at
byte 47. The IU length is therefore 48 bytes for ``n = 0`` and ``68 + 16n``
bytes otherwise:

=== ========== ======
n   IU bytes   beats
=== ========== ======
0   48         2
1   84         3
2   100        4
16  324        11
=== ========== ======

SRP_RSP
~~~~~~~

The engine reads only the first beat of an SRP_RSP. Later beats, up to the
beat with ``iu_rsp_last``, are taken and dropped. A one-beat IU carries
``last`` on its first beat.

======= ===== ======================================================================
bytes   size  contents
======= ===== ======================================================================
0       1     opcode, must be 0xC1
1       1     solicited notification flags, ignored
4-7     4     REQUEST LIMIT DELTA, signed
8-15    8     tag
18      1     flags, passed to the completion
19      1     status, passed to the completion
20-23   4     data-out residual count
24-27   4     data-in residual count
======= ===== ======================================================================

Other bytes are ignored. An SRP_RSP is stale when its opcode is not 0xC1,
its tag is 32 or more (any of bytes 8 to 14 not zero, or byte 15 at 32 or
more), or its tag names a free table entry. A stale SRP_RSP
is counted in the stale counter (counter 32) and dropped. It changes neither
the credit nor the table.

Tags and credit
~~~~~~~~~~~~~~~

The engine takes the header of a host request only while the tag table has a
free entry and the request-limit credit is above 0. Otherwise
``host_req_ready`` stays low before the header and nothing is lost. A taken
request gets the lowest free entry of the 32 as its tag and costs one
credit. Its entry stays in use until its completion has been accepted on
``host_cpl_*``, and is free from the next cycle. SRP_CMDs leave in the order
of the host requests, one at a time. The engine takes a whole request before
its SRP_CMD starts, and ``host_req_ready`` never falls between the beats of
one request. It is low from the last beat of a request until the last beat of
its SRP_CMD is valid on ``iu_cmd_*``, so the next header waits for it.

The credit is 16 bits and is 0 after core reset. LOAD_SRP_LIMIT sets it to
ARG[15:0]. Each SRP_RSP that is not stale adds its REQUEST LIMIT DELTA, and
the sum saturates at 0 and at 65535. A load or a delta reaches the credit a
few cycles after the command or the SRP_RSP, and the exact cycle is free. A
testbench must allow ``host_req_ready`` to follow a change of the credit
from 0 within a few cycles.

A taken request spends its credit when its tag is allocated, before its
SRP_CMD starts, and waits there while the credit is 0. Against loads and
deltas of the same few cycles the order is free.

Each SRP_RSP that is not stale gives one completion with the request id of
its entry, in the order in which the SRP_RSPs arrive, so requests complete in
any order. ``iu_rsp_ready`` can be low while a completion waits for
``host_cpl_ready``. The first beat of an SRP_RSP is taken only once the
previous one has been dropped or its completion accepted, so a second SRP_RSP
for the same tag is stale. The engine does not check request ids, so two
outstanding requests with one id complete separately.

Registers
---------

The registers are on APB, 32 bits wide, at these byte offsets:

====== ======= ====== ========== =====================================================
offset name    access reset      contents
====== ======= ====== ========== =====================================================
0x000  CTRL    RW     0x0000FF00 [0] global enable, [15:8] enable of slices 7 to 0
0x004  STATUS  RO     0          [0] busy, [1] done, [2] failed, [3] core ready
0x008  CMD     RW     none       [3:0] opcode, a write of a non-zero opcode starts it
0x00C  ARG     RW     none       command argument
0x010  DESC0   RW     none       staged descriptor bits [31:0]
0x014  DESC1   RW     none       staged descriptor bits [63:32]
0x018  DESC2   RW     none       staged descriptor bits [95:64]
0x01C  DESC3   RW     none       staged descriptor bits [127:96]
0x020  RDATA   RO     none       counter value of the last READ_COUNTER
====== ======= ====== ========== =====================================================

Bit ``8 + s`` of CTRL enables slice ``s``. ARG and DESC0 to DESC3 hold all
32 bits, and a command ignores the ARG bits it does not use. Other bits not
listed read as 0 and ignore writes. ``apb_pslverr`` is set in these cases,
and in no other:

* an access to an offset not in the table (a read returns 0, a write is
  ignored),
* a write to CMD, ARG or DESC0 to DESC3 while STATUS busy is set (the write
  is ignored).

A write to STATUS or RDATA is ignored without an error. Core ready is set
while the core is out of reset and every slice has finished its SRAM clear.
The staging registers and CMD have no reset and hold random values after
power-up until written.

====== ================ ============================================================
opcode command          ARG
====== ================ ============================================================
0      no operation     a write of 0 to CMD starts nothing and leaves STATUS as it is
1      WRITE_DESC       [10:0] key index, descriptor in DESC0 to DESC3
2      INVALIDATE_KEY   [10:0] key index
3      LOAD_SRP_LIMIT   [15:0] request limit
4      READ_COUNTER     [5:0] counter number
5-15   none             no effect; ends done, or failed under the Command rules, like any command
====== ================ ============================================================

Command sequence
~~~~~~~~~~~~~~~~

Software runs one command at a time:

1. Write ARG and, for WRITE_DESC, DESC0 to DESC3.
2. Write CMD. This sets busy and clears done and failed.
3. Poll STATUS until busy is 0. Then exactly one of done and failed is set.
4. For READ_COUNTER, read RDATA.

Commands run in the core domain once core ready is set. A command written
while core ready is clear waits for it, or completes failed when the APB side
still sees the core in reset.

Command rules
~~~~~~~~~~~~~

INVALIDATE_KEY clears the valid bit of the key's descriptor and advances its
generation, even when the descriptor was already invalid. It is done when the
key may be reused and every result granted under the old descriptor has been
accepted at its transport port.

WRITE_DESC writes the staged descriptor, including its valid bit, but keeps
the hardware generation and ignores the staged one. A write over a valid
descriptor is first an invalidation of the key, with the same done rule. A
write over an invalid descriptor is done once the new descriptor is in place
and every result of the slice produced before the write has been accepted at
its port.

LOAD_SRP_LIMIT is done when the credit holds the new value. READ_COUNTER is
done when RDATA holds the counter value. RDATA keeps that value until the
next READ_COUNTER.

A command is failed instead of done when the core domain was in reset at any
time between the CMD write and the end of the command, or when CMD is
written while the APB side sees the core in reset. It also completes failed
at once when CMD is written in the few cycles after overlapping resets in
which the handshake is still settling. A failed WRITE_DESC or
INVALIDATE_KEY may or may not have taken effect, and after a core reset every
descriptor is invalid anyway.

Counters
~~~~~~~~

All counters are 32 bits, wrap, and are cleared by core reset only.
Counter ``4s + k`` belongs to slice ``s``:

====== ======== =================================================================
k      counter  counts
====== ======== =================================================================
0      hits     OK results of requests found in the cache at their first lookup,
                including from a fill met in flight
1      misses   requests that passed the checks and missed, once per request
2      walks    walks started, counted when the directory read is issued inside the
                engine, which can be before it leaves the walk port
3      errors   results with a status other than OK, DISABLED included
====== ======== =================================================================

A request that misses counts once as a miss and is not counted again when it
is replayed. Its result from the walk counts as an error if it is not OK and
is not a hit.

Counter 32 counts stale SRP_RSPs. Counter numbers 33 to 63 read 0. A counter
is read at some cycle during its READ_COUNTER, so events in the same cycles
may or may not be included.

Ordering and contention
-----------------------

Wherever two requests can meet on one address or resource, the outcome is
given below, or the order is stated to be free.

Requests and results
~~~~~~~~~~~~~~~~~~~~

* Two ports offering one slice in the same cycle. A slice takes at most one
  request per cycle. The ports are ranked in an order that changes every
  cycle and steps through all 24 orders of the four ports, and the slice goes
  to the port ranked first among those that want it. The other request waits
  in its port queue, and no request is lost. Ports that send every request to
  one busy slice get equal shares of it, to within one request in 24 cycles.
* A request waiting for a busy slice. Each port keeps a queue of 6 requests
  and each cycle dispatches its oldest request whose slice can take it and
  was not taken by a port ranked ahead of it, so a younger request can pass
  an older one of the same port. A port that loses a slice to another port
  sends its next request whose slice is free in the same cycle. A port whose
  queue is full of requests for busy slices holds ``tpN_req_ready`` low.
  A port whose oldest request loses its slice reserves it, and the slice
  then takes that port's next request for it before any other port's.
* Translations in flight per port. A port has at most 13 requests dispatched
  whose results its lane has not yet accepted, and dispatches nothing more
  until one is accepted. A lane that stalls its results therefore holds back
  only its own requests.
* Results of one port. They return in any order. A hit can pass an earlier
  miss, and results of different slices for one port are taken in
  round-robin order.
* A slice whose 16 waiting places are full, or whose walks are all busy. The
  slice takes no new request until a place frees. Requests that miss while
  every walk is busy wait, and the oldest of them takes the next free walk.
  While any request waits without a walk, a later miss that does not join a
  walk in flight waits behind it in order, even when a walk is free.

Walks and fills
~~~~~~~~~~~~~~~

* Requests to a page whose walk is in flight. A request with the same key,
  page and generation as a walk in flight never starts a second walk. It
  waits for that walk and completes from its return, with the same frame or
  WALK_ERROR.
* A fill against a lookup in flight. A request that looked up the cache
  before the fill was written neither misses again nor starts a second walk.
* Walk returns. They can arrive in any order and at any time after their
  request.

Invalidations and descriptor writes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Traffic on the key. A request that read the old descriptor but reaches the
  checks after the write or invalidation completes with KEY and starts
  nothing. A request that reads the descriptor after it sees the new one.
  Which requests around the command fall on which side is free.
* Walks of the old generation. They fill nothing, and every request waiting
  on them completes with KEY, even when the walk also failed. This can happen
  after done. A walk read already queued for the walk port can still leave
  after done. Its return fills nothing.
* After done. No result granted under the old descriptor or an older
  generation is accepted at any port. A result of the key accepted after
  done is KEY or agrees with the new descriptor.
* A repeated invalidation of one key. Each invalidation starts a sweep that
  clears the key's cache entries. An invalidation, or a write over a valid
  descriptor, of a key whose earlier sweep has not finished stays busy until
  it has. Under full load a sweep pass takes up to about 8,200 cycles and a
  command waits at most two passes. Other commands never wait for a sweep.
* Enables. A change of CTRL reaches the slices a few ``core_clk`` cycles
  later. Requests near the change get DISABLED or their normal outcome, and
  that order is free. Requests already past the checks complete normally.
  A request waiting on a walk completes with the outcome of the walk. A
  request waiting without a walk is checked again when it gets one, so it
  can get DISABLED.

SRP
~~~

* Stale SRP_RSP tags are counted and dropped as described under SRP_RSP.
* An SRP_RSP for a tag whose entry has been freed and allocated again
  completes the new request, since the tag cannot tell them apart.
* An SRP_RSP for a tag whose SRP_CMD has not yet left ``iu_cmd_*`` in full is
  a protocol error of the target, and its outcome is not specified.
* LOAD_SRP_LIMIT during traffic. The credit afterwards is the loaded value
  adjusted by the SRP_CMDs and SRP_RSPs that take effect after the load.
  Which of those in the same few cycles fall after it is free.

Commands and resets
~~~~~~~~~~~~~~~~~~~

* A command written while the core is in reset completes failed.
* A command cut by a core reset completes failed.
* After an APB reset alone, a new command waits behind any command still
  running in the core and is not reported done by it.
* A request offered in the first cycle after a core reset completes after the
  SRAM clear, and one offered in the first cycle after an APB reset alone
  gets DISABLED until the global enable is set again.

Test ports and modes
--------------------

===================== ========= =========== ===================================================
mode                  test_mode scan_en     clocks
===================== ========= =========== ===================================================
functional            0         0           ``core_clk`` 1.0625 GHz, ``apb_pclk`` 100 MHz
scan shift            1         1           both clocks at 100 MHz
===================== ========= =========== ===================================================

In functional mode ``scan_en`` and ``test_mode`` are held low and
``scan_in`` is ignored. The engine has 17 scan chains. Chains 0 to 15 hold
``core_clk`` flops and shift on ``core_clk``, and chain 16 holds the
``apb_pclk`` flops and shifts on ``apb_pclk``. In test mode the reset
synchronizers are bypassed, so the reset pins act directly. The chains are
stitched in the physical flow, so in RTL ``scan_out`` is 0 and shifting is
checked on the netlist.
