Interface
=========

Rundu-VST takes virtio-scsi requests on the ``vq_req`` stream and sends each one
to its target as an SSP COMMAND frame or a Register Host to Device FIS on
``pl_cmd``. The port layer returns SSP RESPONSE frames, Set Device Bits FISes and
its own status messages on ``pl_rsp``, and the block writes one virtio-scsi
completion for each command on ``vq_cpl``. The port layer's DMA reads a command's
data segments through the ``pl_seg`` lookup port. Software sets the size of
every target's tag pool through a 32-bit register port on its own clock.


Ports
-----

Every input is sampled and every output is launched on the rising edge of its
clock. The edge column gives the side of the block where the pin sits.

================== ===== ===== ======== ====== =====================================================
Name               Width Dir.  Clock    Edge   Meaning
================== ===== ===== ======== ====== =====================================================
clk                1     in             north  Core clock, 1.000 ns
rst_n              1     in    (async)  north  Core reset, active low
reg_clk            1     in             north  Register clock, 5 ns, asynchronous to clk
reg_rst_n          1     in    (async)  north  Register-domain reset, active low
vq_req_valid       1     in    clk      west   Request beat valid
vq_req_ready       1     out   clk      west   Block takes a request beat
vq_req_last        1     in    clk      west   Final beat of a request
vq_req_data        256   in    clk      west   Request beat
vq_cpl_valid       1     out   clk      west   Completion beat valid
vq_cpl_ready       1     in    clk      west   Receiver takes a completion beat
vq_cpl_last        1     out   clk      west   Final beat of a completion
vq_cpl_data        256   out   clk      west   Completion beat
pl_cmd_valid       1     out   clk      east   Command beat valid
pl_cmd_ready       1     in    clk      east   Port layer takes a command beat
pl_cmd_last        1     out   clk      east   Final beat of a frame or FIS
pl_cmd_target      6     out   clk      east   Target of the frame, valid on every beat
pl_cmd_tag         9     out   clk      east   Global tag of the command, valid on every beat
pl_cmd_data        128   out   clk      east   Command beat
pl_rsp_valid       1     in    clk      east   Response beat valid
pl_rsp_ready       1     out   clk      east   Block takes a response beat
pl_rsp_last        1     in    clk      east   Final beat of a message
pl_rsp_target      6     in    clk      east   Target that sent the message, valid on every beat
pl_rsp_data        128   in    clk      east   Response beat
pl_seg_req_valid   1     in    clk      east   Segment lookup valid
pl_seg_req_ready   1     out   clk      east   Block takes a lookup
pl_seg_req_tag     9     in    clk      east   Global tag of the command
pl_seg_req_index   2     in    clk      east   Segment number 0 to 3
pl_seg_rsp_valid   1     out   clk      east   Segment entry valid
pl_seg_rsp_ready   1     in    clk      east   Port layer takes the entry
pl_seg_rsp_data    128   out   clk      east   Segment entry as stored
reg_req            1     in    reg_clk  north  Register request (four-phase)
reg_write          1     in    reg_clk  north  1 for a write, 0 for a read
reg_addr           12    in    reg_clk  north  Byte address (see Write errors)
reg_wdata          32    in    reg_clk  north  Write data
reg_ack            1     out   reg_clk  north  Register acknowledge (four-phase)
reg_rdata          32    out   reg_clk  north  Read data, valid while reg_ack is high after a read
scan_en            1     in             north  Scan shift enable, 0 in functional mode
scan_in            20    in    see note north  Scan chain inputs
scan_out           20    out   see note north  Scan chain outputs
================== ===== ===== ======== ====== =====================================================

Chains 0 to 18 shift on ``clk`` and chain 19 on ``reg_clk``. In functional mode
``scan_en`` is held at 0 and ``scan_out`` carries no meaning. Target numbers are
6 bits wide at the ports whatever the ``NUM_TARGETS`` parameter is.


Streams
-------

``vq_req``, ``vq_cpl``, ``pl_cmd``, ``pl_rsp``, ``pl_seg_req`` and ``pl_seg_rsp``
are valid/ready streams. A beat moves on a rising edge at which both valid and
ready are high. A sender that raises valid keeps valid, data, ``last`` and the
side-band signals unchanged until the beat moves. Ready may rise and fall at any
time, and the block's ready outputs never depend on valid in the same cycle.
``last`` marks the final beat of a message, and the messages of one stream never
interleave. A lookup request and a lookup response are one beat each and have
no ``last``.

Byte k of a beat is ``data[8k+7:8k]``. Frames and FISes are laid out in
transmission order, with byte 0 of the frame in byte 0 of its first beat. SAS
fields are big-endian as SAS-3 has them, ATA fields are placed as the SATA
standard places them in a FIS, and virtio fields are little-endian. Reserved
bytes are sent as zero and ignored on input.


Requests
--------

A request is 2, 3 or 4 beats on ``vq_req``. Beats 0 and 1 carry the
virtio-scsi request header (virtio specification, SCSI host device, request
queues) and the descriptor facts that the virtqueue front end has gathered.
Beats 2 and 3 carry up to four data segment entries, two to a beat.

Request beat 0:

===== ============ ===========================================================
Bytes Field        Meaning
===== ============ ===========================================================
0     lun[0]       Must be 1, otherwise the request is for a bad target
1     lun[1]       Target number
2-3   lun[2..3]    Logical unit, 0x40 flat-space flag in byte 2
4-7   lun[4..7]    Zero, ignored
8-15  id           Request id, le64, returned in the completion
16    task_attr    Task attribute
17    prio         Task priority
18    crn          Ignored
19-31 cdb[0..12]   CDB bytes 0 to 12
===== ============ ===========================================================

Request beat 1:

===== =================== ====================================================
Bytes Field               Meaning
===== =================== ====================================================
0-18  cdb[13..31]         CDB bytes 13 to 31
19-20 head index          le16, head descriptor index, returned as used-ring id
21    queue               Virtqueue number, returned in the completion
22    segment flags       Bits 2:0 segment count (0 to 4), bit 6 data in, bit 7 indirect
23    reserved
24-27 data length         le32, total bytes of the data buffers
28-31 reserved
===== =================== ====================================================

Data in means that the data buffers are device-writable, so data move from the
target to the guest. Indirect is set when the one segment entry describes an
indirect descriptor table, and the segment count is then 1. The data length is
the sum of the data buffers' lengths, which the front end knows even when the
chain is indirect. The block uses the data length and the data-in bit only for
the completion's residual and used-ring length.

Segment entry (16 bytes, at bytes 0-15 or 16-31 of beats 2 and 3):

===== ======= ================================================================
Bytes Field   Meaning
===== ======= ================================================================
0-7   addr    le64, guest address
8-11  len     le32, length in bytes
12-13 flags   le16, virtio descriptor flags (bit 1 WRITE, bit 2 INDIRECT)
14-15         Reserved
===== ======= ================================================================

Entry 0 is in the low half of beat 2, entry 1 in the high half, entries 2 and 3
in beat 3. Beats that would hold only absent entries are not sent, so a request
with 0 segments has 2 beats, with 1 or 2 segments 3 beats, and with 3 or 4
segments 4 beats. The half of a beat that holds an absent entry is ignored. A
request whose beat count disagrees with its segment count, or whose count is
above 4, is a protocol error of the sender and its outcome is not defined.

The block stores the entries as received and never interprets them. Entries
beyond the count are stored as zero.


Request decoding
----------------

The decoder checks the target first. The request is for a bad target, and is
answered at once, when lun[0] is not 1, when the target number is not below
``NUM_TARGETS``, or when the target's applied depth is 0. A target is enabled
only by a non-zero applied depth.

A request for a SAS target always goes to the port layer. Its CDB is passed
through unchanged, whatever the operation code.

A request for a SATA target is decoded. Only the eight READ and WRITE commands
below have a First-party DMA form. The checks are made in the order of the
table, and the first that applies decides the outcome.

===== =========================================================== ==================================================
Order Condition                                                   Outcome
===== =========================================================== ==================================================
1     Logical unit not 0 (bits 5:0 of lun[2] or lun[3] non-zero)  CHECK CONDITION, ILLEGAL REQUEST, 25h/00h
2     Operation code not 08h, 0Ah, 28h, 2Ah, A8h, AAh, 88h or 8Ah CHECK CONDITION, ILLEGAL REQUEST, 20h/00h
3     Transfer length 0, except for READ(6) and WRITE(6)          GOOD at once, nothing sent to the port layer
4     Transfer length above 65,536                                CHECK CONDITION, ILLEGAL REQUEST, 24h/00h
5     LBA of 2^48 or more                                         CHECK CONDITION, ILLEGAL REQUEST, 21h/00h
6     Otherwise                                                   READ or WRITE FPDMA QUEUED to the port layer
===== =========================================================== ==================================================

Rule 3 does not apply to READ(6) and WRITE(6), because their transfer length
of 0 means 256 blocks. Their LBA is below 2^21 and their transfer length at most
256, so rules 4 and 5 never fire for them either. Release 1.3 answers READ(6)
and WRITE(6) to a SATA target with CHECK CONDITION, ILLEGAL REQUEST, 20h/00h.

The fields of the eight commands are those of SBC-3 (READ (6), WRITE (6),
READ (10), WRITE (10), READ (12), WRITE (12), READ (16) and WRITE (16)
commands). Other CDB fields (DPO, protection, group number, control) are
ignored.

=========== ====== ====== ========================== ================ ============
Command     Opcode Dir    LBA                        Transfer length  FUA
=========== ====== ====== ========================== ================ ============
READ(6)     08h    read   byte 1 bits 4:0, bytes 2-3 byte 4, 0 is 256 0
WRITE(6)    0Ah    write  byte 1 bits 4:0, bytes 2-3 byte 4, 0 is 256 0
READ(10)    28h    read   bytes 2-5                  bytes 7-8        byte 1 bit 3
WRITE(10)   2Ah    write  bytes 2-5                  bytes 7-8        byte 1 bit 3
READ(12)    A8h    read   bytes 2-5                  bytes 6-9        byte 1 bit 3
WRITE(12)   AAh    write  bytes 2-5                  bytes 6-9        byte 1 bit 3
READ(16)    88h    read   bytes 2-9                  bytes 10-13      byte 1 bit 3
WRITE(16)   8Ah    write  bytes 2-9                  bytes 10-13      byte 1 bit 3
=========== ====== ====== ========================== ================ ============

CDB fields are big-endian. A transfer length of 65,536 blocks is sent as a
sector count of 0, which the FPDMA commands read as 65,536.

In the 6-byte commands, bits 7:5 of byte 1 are ignored, and bit 3 of byte 1 is
LBA bit 19 rather than FUA, so their FIS always has FUA 0. For example, a READ(6)
whose bytes 1 to 4 are E8h 00h 00h 00h reads 256 blocks at LBA 80000h. Its FIS
carries LBA bytes 00h, 00h and 08h, Device 40h, and 00h and 01h in the two
sector count bytes.

Immediate answers carry fixed-format sense data of 18 bytes (SPC-4, fixed format
sense data): byte 0 is 70h, byte 2 is the sense key 5h (ILLEGAL REQUEST), byte 7
is the additional sense length 0Ah, byte 12 is the ASC and byte 13 the ASCQ.
Every other sense byte is zero.


Command frames
--------------

A command leaves on ``pl_cmd`` as one message of 16-byte beats, with its target
on ``pl_cmd_target`` and its global tag on ``pl_cmd_tag`` on every beat. The
frame leaves only after the command's context and segments are stored, so a
segment lookup or a response may follow at once.

SSP COMMAND frame (SAS-3, SSP frame header and COMMAND information unit). The
frame is 52 bytes in 4 beats for a CDB of 16 bytes or less, and 68 bytes in 5
beats for a 32-byte CDB. Bytes past the end of the frame in its last beat are
zero.

===== ========================== ===============================================
Bytes Field                      Value
===== ========================== ===============================================
0     FRAME TYPE                 06h
1-3   HASHED DESTINATION ADDRESS Zero, filled in by the port layer
4     Reserved
5-7   HASHED SOURCE ADDRESS      Zero, filled in by the port layer
8-15  Reserved and control bits  Zero
16-17 TAG                        Global tag, big-endian, bits 15:9 zero
18-19 TARGET PORT TRANSFER TAG   FFFFh
20-23 DATA OFFSET                Zero
24-31 LOGICAL UNIT NUMBER        lun[2], lun[3], then six zero bytes
32    Reserved
33    Task attribute byte        Bit 7 zero, bits 6:3 TASK PRIORITY = prio[3:0], bits 2:0 TASK ATTRIBUTE
34    Reserved
35    ADDITIONAL CDB LENGTH      Bits 7:2 in dwords, so the byte is 10h for a 32-byte CDB and 00h otherwise
36-51 CDB                        cdb[0..15] as received
52-67 ADDITIONAL CDB BYTES       cdb[16..31], present only for a 32-byte CDB
===== ========================== ===============================================

A CDB is 32 bytes when its operation code is 7Fh (variable length). Every other
CDB is sent as its first 16 bytes as received. The virtio task attribute maps to
the SAS one as below. Values above 3 are sent as SIMPLE.

============ ================ ==================
virtio value virtio name      TASK ATTRIBUTE
============ ================ ==================
0            SIMPLE           000b SIMPLE
1            ORDERED          010b ORDERED
2            HEAD             001b HEAD OF QUEUE
3            ACA              100b ACA
============ ================ ==================

Register Host to Device FIS (SATA, Register Host to Device FIS, with the
READ FPDMA QUEUED and WRITE FPDMA QUEUED commands of ACS-3). The FIS is 20 bytes
in 2 beats, and bytes 20 to 31 are zero.

===== ================= ======================================================
Bytes Field             Value
===== ================= ======================================================
0     FIS type          27h
1     C and PM port     80h (C set, port multiplier port 0)
2     Command           60h READ FPDMA QUEUED, 61h WRITE FPDMA QUEUED
3     Features 7:0      Sector count bits 7:0
4-6   LBA 23:0          LBA bits 7:0, 15:8, 23:16
7     Device            Bit 7 FUA as the command table gives it, bit 6 set, other bits zero
8-10  LBA 47:24         LBA bits 31:24, 39:32, 47:40
11    Features 15:8     Sector count bits 15:8
12    Count 7:0         Bits 7:3 NCQ tag, bits 2:0 zero
13    Count 15:8        Bits 7:6 PRIO, 10b for a HEAD task attribute and 00b for the others, bits 5:0 zero
14-15 ICC, Control      Zero
16-19 Auxiliary         Zero
===== ================= ======================================================

PRIO is the NCQ priority of ACS-3 (Count bits 15:14). A request whose virtio
task attribute is HEAD (2) goes as high priority (Count 15:8 = 80h), so that
the drive serves it ahead of its normal queue, and every other attribute goes
as normal priority (00h). The virtio prio byte is not used for SATA targets.
The tile's drives report NCQ priority support, so no per-target enable exists.
Release 1.6 and earlier send 00h for every request. The SSP COMMAND frame does
not change.


Tags
----

The block owns 512 global tags. An accepted apply lays the target pools out as
running sums in target order, so target t's pool holds tags ``base(t)`` to
``base(t) + depth(t) - 1``, with ``base(0) = 0`` and ``base(t+1) = base(t) +
depth(t)``. Each pool's free list is a FIFO. The apply fills it in ascending
tag order, a command takes the tag at its head, and a completed command's tag
joins its tail. The order in which one target's tags are handed out is thus the
ascending initial order followed by the order of that target's completions.

A SATA command also takes an NCQ tag, the lowest one below the target's depth
that is not in use when the command is allocated. A reference model checks only
that it is below the depth and not held by another outstanding command of that
target, because the exact choice depends on when a release lands.

A command is outstanding from the cycle in which its frame's last beat is first
offered on ``pl_cmd`` until the cycle the block accepts its completion, whether
or not ``pl_cmd_ready`` takes the beat in that cycle. A tag and its NCQ tag are
free again only after that. A message whose last beat moves on ``pl_rsp`` in the
cycle in which the last beat of a frame on its tags is first offered, or later,
counts as arriving after that frame. A request for a target that has no free tag
waits in the decoder until a completion of that target frees one, and the
requests behind it wait too.


Responses
---------

Byte 0 of the first ``pl_rsp`` beat gives the kind of message, and
``pl_rsp_target`` names the target that sent it.

===== ============================== ==============================================
Kind  Message                        Beats
===== ============================== ==============================================
07h   SSP RESPONSE frame             3 without sense, 4 with response data, 9 with 96 bytes of sense
A1h   Set Device Bits FIS            1
F1h   Port status message            1
===== ============================== ==============================================

A message of any other kind is dropped whole and counted as one dropped
completion.

SSP RESPONSE frame (SAS-3, SSP frame header and RESPONSE information unit). The
port layer writes the number of data bytes moved for the command into the DATA
OFFSET field, which a RESPONSE frame otherwise leaves zero.

====== ============================== ==============================================
Bytes  Field                          Use
====== ============================== ==============================================
0      FRAME TYPE                     07h
1-15   Addresses and control          Ignored
16-17  TAG                            Global tag, big-endian
18-19  TARGET PORT TRANSFER TAG       Ignored
20-23  DATA OFFSET                    Bytes moved, big-endian, written by the port layer
24-31  Reserved                       Ignored
32-33  STATUS QUALIFIER               Copied to status_qualifier
34     DATAPRES (bits 1:0)            00b no data, 01b response data, 10b sense data
35     STATUS                         SCSI status
36-39  Reserved                       Ignored
40-43  SENSE DATA LENGTH              Used when DATAPRES is 10b
44-47  RESPONSE DATA LENGTH           Ignored
48-    RESPONSE DATA or SENSE DATA    Sense data from byte 48 (the first byte of beat 3)
====== ============================== ==============================================

The last header beat is beat 2. The sense data take ceil(n / 16) more beats for
n sense bytes. The block keeps at most 96 bytes of sense and drops the rest.

Set Device Bits FIS (SATA, Set Device Bits FIS, device to host). One beat,
bytes 8 to 15 ignored.

===== ============ ===============================================================
Bytes Field        Use
===== ============ ===============================================================
0     FIS type     A1h
1     N, I, PM     Ignored
2     Status       Ignored (ERR is bit 0)
3     Error        Ignored
4-7   SActive      Completed NCQ tags, bit n of the le32 word is NCQ tag n
===== ============ ===============================================================

Every bit set in SActive completes the command holding that NCQ tag on
``pl_rsp_target`` with GOOD status. The block does not interpret ERR or the
error byte. After an NCQ error the port layer carries out the recovery and ends
the failed command, and every command the drive aborted, with status messages.
An SDB FIS with ERR set and bits in SActive completes those bits as usual.

Port status message (defined by this block). One beat, in which the port layer
ends a command without a frame from the target, for example after an NCQ error,
an abort or a time-out.

===== ============== =============================================================
Bytes Field          Use
===== ============== =============================================================
0     Kind           F1h
1     Response       virtio response code to report (for example 2 ABORTED, 6 TRANSPORT_FAILURE, 7 TARGET_FAILURE)
2     Status         SCSI status to report
3     Reserved
4-5   Tag            Global tag, le16
6-7   Reserved
8-11  Bytes moved    le32
12-15 Reserved
===== ============== =============================================================


Completions
-----------

Every request gets exactly one completion on ``vq_cpl``, as long as the port
layer ends every command it is sent and no core reset loses the request. A completion is one beat, followed by sense beats when sense_len is
not zero. Beat 0 starts with the virtio-scsi response header (virtio
specification, SCSI host device, request queues).

===== ================= ==============================================================
Bytes Field             Meaning
===== ================= ==============================================================
0-3   sense_len         le32
4-7   resid             le32
8-9   status_qualifier  le16
10    status            SCSI status
11    response          virtio response code
12-15 used id           le32, the head index of the request
16-19 used len          le32, bytes written to device-writable buffers
20-27 id                le64, the request id
28    queue             Virtqueue number of the request
29    sense follows     Bit 0 set when sense beats follow, other bits zero
30-31 reserved
===== ================= ==============================================================

Sense beats number ceil(sense_len / 32), at most 3. Counting the sense beats
from 0, sense byte k is byte k mod 32 of sense beat floor(k / 32), and the bytes
after the last sense byte are zero.
``vq_cpl_last`` is set on the final beat of the completion.

The fields depend on the message that ended the command. In the table D is the
request's data length, M is the smaller of D and the bytes moved, and I is 1
for a data-in request and 0 otherwise. The header is 12 bytes, so 12 is the
used length of a completion without data or sense.

====================================== ======== ====== ================ =================== ====== ======================
Source                                 response status status_qualifier sense_len           resid  used len
====================================== ======== ====== ================ =================== ====== ======================
SSP RESPONSE, DATAPRES 00b             0        STATUS QUALIFIER        0                   D - M  12 + I*M
SSP RESPONSE, DATAPRES 10b             0        STATUS QUALIFIER        min(n, 96)          D - M  12 + sense_len + I*M
SSP RESPONSE, DATAPRES 01b or 11b      9        0      0                0                   D - M  12 + I*M
SDB FIS, each completed NCQ tag        0        0      0                0                   0      12 + I*D
Port status message                    byte 1   byte 2 0                0                   D - M  12 + I*M
Bad target (immediate)                 3        0      0                0                   D      12
CHECK CONDITION (immediate)            0        02h    0                18                  D      30
Zero-block READ or WRITE (immediate)   0        0      0                0                   D      12
====================================== ======== ====== ================ =================== ====== ======================

In the SSP rows STATUS and QUALIFIER are the frame's STATUS and STATUS QUALIFIER
fields, and n is its SENSE DATA LENGTH.

Response 9 is VIRTIO_SCSI_S_FAILURE and 3 is VIRTIO_SCSI_S_BAD_TARGET. An SSP
RESPONSE with sense data and a SENSE DATA LENGTH of 0 gives sense_len 0.
Because a completed NCQ command has moved all its data, an SDB completion counts
M as D.


Dropped messages
----------------

The block checks every response against the command it names. A message, or
one SActive bit of an SDB FIS, is dropped when any of the following holds:

* An SSP RESPONSE or status message names a tag of 512 or more, or a tag that
  is not outstanding.
* An SSP RESPONSE or status message names a tag that is outstanding for a
  target other than ``pl_rsp_target``.
* An SActive bit names an NCQ tag that is not in use on ``pl_rsp_target``.
* The message is of an unknown kind.

A dropped message or bit gives no completion and changes no command. It adds
one to the dropped-completions counter and sets the COMPLETION_DROPPED flag. In
particular a response from the wrong target leaves the command outstanding, so
its own response still completes it.

A drop is counted when the matcher checks the message or bit. Messages are
checked in arrival order, and the bits of an SDB FIS about one every two cycles.
A drop therefore waits behind the completions ahead of it, which a low
``vq_cpl_ready`` holds, and an SDB FIS also waits while an accepted apply clears
the NCQ table. The time from the message's last beat to the count is not
bounded.

A message never completes a command whose frame's last beat was first offered
after the message's last beat moved on ``pl_rsp``, however long the message
waits inside the block. A stray for a tag or NCQ tag that has been handed to a
new command is therefore dropped when it arrives before the new frame's last
beat is offered, and the new command is not affected.

The block cannot tell a late response for a finished command from a response
for a new command that has been given the same tag and whose frame's last beat
has been offered. The port layer must therefore send exactly one ending message
per command.


Commands held inside the block
------------------------------

The block goes on taking requests while ``pl_cmd_ready`` is low, until its
command path is full. The path holds the frame at the pins, with its first two
beats in the output register and the rest in the frame builder, one command
waiting for the builder, one decoded request and two request beats. Starting
from a path with no frame in progress, and with free tags in every pool that
the requests name, ``vq_req`` takes exactly the number of whole requests in the
table while ``pl_cmd_ready`` stays low, counting only requests that lead to a
frame. In the right-hand column the first two beats of one more request are
taken as well.

=========================== ==================== ========================
Frame at the pins           Requests of 2 beats  Requests of 3 or 4 beats
=========================== ==================== ========================
Register Host to Device FIS 5                    4
SSP COMMAND frame           4                    3
=========================== ==================== ========================

A FIS fits whole into the output register, so the builder takes the frame
behind it and one more command is held. No last beat is offered in this time,
so none of these commands is outstanding yet. A port layer that lowers
``pl_cmd_ready`` for want of credits therefore finds at most five frames
waiting when it raises it again.

The block keeps four frame records, which carry out the rule of Dropped
messages for messages that are still being checked when a frame is offered. A
frame whose last beat is first offered while a message that arrived earlier
has not yet been checked against the outstanding tags takes a record, and the
record is free again once every such message has been checked. While all four
records are taken, the last beat of the next frame waits inside the block
whatever ``pl_cmd_ready`` does, and its earlier beats may still move. That
frame then holds its place like an SSP COMMAND frame in the table above. An
SDB expansion therefore leaves the table unchanged while ``pl_cmd_ready`` stays
low, since no last beat is offered then, and turns the FIS row into the SSP row
only when the four records were already taken before.

A Set Device Bits FIS counts as checked only once its last SActive bit has been
checked, so a long expansion holds records for its whole length. For example,
while ``vq_cpl_ready`` is low and an expansion has stopped, the last beats of
exactly four frames are offered on ``pl_cmd`` and the fifth frame waits. With
``pl_cmd_ready`` high and requests of 2 beats that each lead to a FIS, ``vq_req``
then takes exactly eight requests: four whose frames are offered and four held
behind them. A second SDB FIS that arrives during this time takes over the
records once the first has been checked, and if it stops in turn, four more
frames are offered before the next one waits.


Segment lookups
---------------

The port layer's DMA reads a command's segment entries with a lookup of one
beat on ``pl_seg_req`` that names the global tag and the segment number. The
answer is the 16-byte entry as stored, laid out as in the request, on
``pl_seg_rsp``. Entries beyond the command's segment count read as zero. Answers
come in the order of the lookups. A lookup that moves no earlier than the first
offer of its frame's first beat, and whose answer moves before the block accepts
the message that ends the command, returns the entry as stored. Every other
lookup is answered in its turn with undefined data.

The block takes one lookup a cycle. A lookup that finds no earlier answer
waiting is answered after the same number of cycles, at most 8 from the edge at
which the lookup moves to the first edge at which its answer can move. A low
``pl_seg_rsp_ready``, or a segment write that takes a lookup's bank, delays that
lookup and the later ones behind it, in order, until cycles without a lookup
drain the backlog.


Registers
---------

Register access
~~~~~~~~~~~~~~~

The register port uses a four-phase handshake on ``reg_clk``:

#. The master sets ``reg_addr``, ``reg_write`` and, for a write, ``reg_wdata``,
   and raises ``reg_req``. It holds them until ``reg_ack`` rises.
#. The block carries out the access in the core domain. On the rising edge of
   ``reg_clk`` at which ``reg_ack`` rises, ``reg_rdata`` is loaded with the read
   data, so the master can sample ``reg_rdata`` with ``reg_ack``.
#. The master lowers ``reg_req``.
#. The block lowers ``reg_ack``. The master may raise ``reg_req`` for the next
   access once it sees ``reg_ack`` low.

``reg_rdata`` changes only on the edge at which the acknowledge of a read rises.
When neither domain is in reset, ``reg_ack`` rises within 8 ``reg_clk`` cycles
of ``reg_req`` and falls within 8 cycles of ``reg_req`` falling.

The block copies ``reg_addr``, ``reg_write`` and ``reg_wdata`` into flops
without reset on the ``reg_clk`` edge at which a request starts, and holds the
copies until its request flop and the synchronized acknowledge from the core are
both low. The core uses only these copies, and it carries out each access once.

Register map
~~~~~~~~~~~~

Addresses are byte addresses of 32-bit words. Unmapped addresses and the
per-target words of targets at or above ``NUM_TARGETS`` read 0, and writing
them changes no field. Bits not listed read 0, and writing them changes no
field. Every field resets to 0 on a core reset, except NUM_TARGETS. Writes to
bits outside the writable fields and misaligned accesses are described under
Write errors.

=============== ================== ======= ====== ======= ==========================================================
Address         Name               Bits    Access Reset   Meaning
=============== ================== ======= ====== ======= ==========================================================
000h            CONTROL            0       W1     0       APPLY, starts an apply, reads 0
000h            CONTROL            1       W1     0       SNAPSHOT, copies every counter into its snapshot, reads 0
004h            STATUS             0       RO     0       APPLY_BUSY, an apply is in progress
004h            STATUS             1       W1C    0       APPLY_REFUSED, set when an apply is refused
004h            STATUS             4:2     RO     0       REFUSE_REASON of the latest refused apply
004h            STATUS             5       W1C    0       COMPLETION_DROPPED, set when a message or SActive bit is dropped
004h            STATUS             6       W1C    0       WRITE_ERROR, set by a misaligned write or a write to a reserved bit
008h            NUM_TARGETS        7:0     RO     param   Value of the NUM_TARGETS parameter
010h            COMMANDS           31:0    RO     0       Snapshot of requests taken by the decoder
014h            COMPLETIONS        31:0    RO     0       Snapshot of completions sent from responses
018h            IMMEDIATE          31:0    RO     0       Snapshot of immediate answers sent
01Ch            DROPPED            31:0    RO     0       Snapshot of dropped messages and SActive bits
020h            REFUSED            31:0    RO     0       Snapshot of refused applies
400h + 4t       TARGET_CONFIG[t]   8:0     RW     0       DEPTH to apply, 0 to 256 for SAS, 0 to 32 for SATA
400h + 4t       TARGET_CONFIG[t]   16      RW     0       SATA, 1 for a SATA target
800h + 4t       TARGET_STATE[t]    8:0     RO     0       Applied depth
800h + 4t       TARGET_STATE[t]    24:16   RO     0       Free count
=============== ================== ======= ====== ======= ==========================================================

REFUSE_REASON has a bit for each cause of refusal, and several can be set.

========== ========== ==============================================================================================
STATUS bit Reason bit Cause
========== ========== ==============================================================================================
2          0          Not idle (a free count below its depth, a release not yet written, a queue or the frame builder not empty)
3          1          Depths add up to more than 512
4          2          A SATA depth above 32 or a SAS depth above 256
========== ========== ==============================================================================================

The counters are 32 bits wide and wrap. Each counts one-cycle events in the
core. COMMANDS counts requests as the decoder takes their last beat from its
two-beat input buffer, so a request held there while the decoder stalls is not
yet counted. COMPLETIONS counts completions from responses and IMMEDIATE counts
immediate answers, both when their last beat leaves ``vq_cpl``. With no traffic
in flight COMMANDS equals COMPLETIONS plus IMMEDIATE, unless a core reset has
lost commands. The counters themselves cannot be read. A write of SNAPSHOT
copies all five into the readable words in one core cycle, and a read after
that write's acknowledge sees the copy. An event in the cycle of the copy is
counted in this copy or the next.

A W1C flag that is set by an event in the same cycle as software clears it
stays set.

Write errors
~~~~~~~~~~~~

An access is misaligned when bit 1 or bit 0 of ``reg_addr`` is 1. A misaligned
read returns 0. A misaligned write changes no field and sets WRITE_ERROR. Both
complete the handshake as usual.

The writable bits are those the table marks W1, W1C or RW at the word's
address. They are CONTROL bits 1:0, STATUS bits 1, 5 and 6, and TARGET_CONFIG
bits 8:0 and 16 for targets below ``NUM_TARGETS``. Every other bit is reserved
for writes. This covers CONTROL bits 31:2, STATUS bits 0, 4:2 and 31:7,
TARGET_CONFIG bits 15:9 and 31:17, and every bit of a read-only or unmapped
word. An aligned write with a 1 in any reserved bit is still carried out for
its writable bits, and it also sets WRITE_ERROR. Writing 0 to a reserved bit is
not an error, and reads are never an error.

WRITE_ERROR is set before the acknowledge of the write that sets it rises.
Software clears it by writing 1 to STATUS bit 6. A STATUS write that has bit 6
and a reserved bit set leaves WRITE_ERROR set.

Applying a configuration
~~~~~~~~~~~~~~~~~~~~~~~~

The TARGET_CONFIG words take effect only through an apply. Software applies a
configuration as follows:

#. Let the targets' traffic finish, so that no command is outstanding.
#. Write TARGET_CONFIG for every target.
#. Write 1 to STATUS bit 1 to clear an earlier refusal.
#. Write 1 to CONTROL bit 0.
#. Read STATUS until APPLY_BUSY is 0.
#. If APPLY_REFUSED is 1, read REFUSE_REASON. The previous configuration is
   still in force.

APPLY_BUSY is set before the APPLY write is acknowledged, so the first read
after the write sees it unless the apply has already ended. APPLY_REFUSED and
REFUSE_REASON give the apply's outcome in every read that sees APPLY_BUSY at 0.
A write of APPLY while APPLY_BUSY is 1 is ignored.

Once the apply has started, ``vq_req`` takes the remaining beats of the request
in progress, if there is one, and then no beat until the apply ends. A request
whose first beat moves in the cycle the apply starts may fall on either side.
The decoder finishes every request it holds under the old configuration.
Allocation stops once the decoder is empty, and the apply then checks the
configuration. The decoder is empty once it has handed its last request on, as
a command to the store or as an immediate answer to ``vq_cpl``, so a full
command path or a stalled ``vq_cpl`` holds the apply. The apply is refused,
with a reason bit set, when any of the following holds:

* A target's free count differs from its applied depth.
* The release FIFO, a read-modify-write queue or the frame builder is not empty.
* The depths of targets 0 to ``NUM_TARGETS - 1``, each as written (0 to 511),
  add up to more than 512.
* A SATA target's depth is above 32, or a SAS target's depth above 256.

The outstanding bits are not part of this check, because a command that holds
a tag already keeps its pool's free count below the applied depth.

A refused apply changes nothing except STATUS and the REFUSED counter, and it
ends a few cycles after the decoder is empty. An accepted apply copies every
TARGET_CONFIG word into the applied depth and type, lays the pools out,
rebuilds the free lists, clears the NCQ table and sets every free count to its
depth. It ends within 300 cycles after the decoder is empty. Requests then
flow again and are decoded under the new configuration. Completions, segment
lookups and register accesses go on throughout an apply. Whether a
TARGET_CONFIG write made while APPLY_BUSY is 1 is part of the running apply is
not defined, so software waits for APPLY_BUSY to fall.


Resets
------

Each reset passes through two synchronizer flops in its own domain and acts as
a synchronous reset. The register-domain reset is in force from the second
rising edge of ``reg_clk`` at which ``reg_rst_n`` is sampled low until the
second rising edge at which it is sampled high. The core reset passes one more
flop, so it is in force from the third rising edge of ``clk`` at which
``rst_n`` is sampled low until the third rising edge at which it is sampled
high. The raw reset is held low for at least 16 cycles of its clock, and the
clock runs throughout.

Core reset
~~~~~~~~~~

The ports close one edge before the core reset takes hold. From the second
rising edge of ``clk`` at which ``rst_n`` is sampled low until the core reset
ends, every ready and valid output on ``clk`` is low, so no port takes or offers
a beat. ``vq_cpl_last`` and ``pl_cmd_last`` are low from the fourth rising edge
at which ``rst_n`` is sampled low, one edge after the core reset takes hold.
After the reset they stay low until the first beat is offered on their stream.
The reset loses every command and every segment lookup in flight, and no
completion or answer is sent for them. A frame cut short on ``pl_cmd`` ends
without its last beat. Every register returns to its reset value, the applied
depths and free counts become 0, and every target is disabled until the next
accepted apply. After the reset, requests are taken and answered as for a bad
target, and every response is dropped because no tag is outstanding. The port
layer is reset with the block, or software aborts the outstanding commands
before the next apply. The block takes the first ``pl_rsp`` beat after the reset
as the first beat of a new message, so a port layer that is not reset with the
block must not send the rest of a message that the reset cut.

On the virtqueue side, a completion cut short on ``vq_cpl`` also ends without
its last beat, and the front end must drop it. The block takes the first
``vq_req`` beat after the reset as the first beat of a new request, so the
front end must not send the rest of a request that the reset cut.

A register access that meets a core reset completes its handshake and is
carried out once. An access that the core has carried out keeps its acknowledge
through the reset, so ``reg_ack`` stays high until ``reg_req`` falls. An access
not yet carried out when the reset takes hold, including one whose single
execution cycle is the first cycle of the reset, is carried out after the reset
ends, with ``reg_ack`` rising no later than 8 ``reg_clk`` cycles after that. A
write carried out before the reset is undone by it, so the register holds its
reset value. A read carried out before the reset returns the value from before
it. Every rise of ``reg_ack`` answers the request that is high at that time,
and after a read ``reg_rdata`` carries that read's data.

Register-domain reset
~~~~~~~~~~~~~~~~~~~~~

While the register-domain reset is in force, ``reg_ack`` is low and the core
keeps all its state, including registers, pools and commands in flight. An
access cut by this reset is lost for the master. A write may or may not have
taken effect, and never takes effect twice. After the reset ends, the block
starts no new access until it sees the synchronized acknowledge from the core
low, so a request raised in the first cycle after the reset waits for that and
then completes normally.


Performance
-----------

The block sustains one command and one sense-free completion every 8 cycles
together. The workload run measures it with requests of 2 to 4 beats offered
back to back, at most four segment lookups a command, sense-free responses,
``vq_cpl_ready``, ``pl_cmd_ready`` and ``pl_seg_rsp_ready`` high, and enough
tags in every pool. Over at least 1,000 commands of steady traffic the average
interval between accepted requests, and between completions, is no more than 8
cycles.

The latency from a response to its completion is measured from the edge at
which the last beat of a sense-free message moves on ``pl_rsp`` (beat 2 of an
SSP RESPONSE frame, or the single beat of an SDB FIS or status message). If
that beat moves at edge 0, the first beat of its completion is valid on
``vq_cpl`` before edge 8, so it moves at edge 8 at the latest.
The bound holds when ``vq_cpl_ready`` is high, no earlier completion is waiting,
no request traffic writes a context bank, and for an SDB FIS it holds for the
lowest completed NCQ tag.

At a message boundary on ``vq_cpl`` a completion from a response that is ready
goes before an immediate answer. Neither kind interrupts a message of the other.


Ordering and contention
-----------------------

Completions from responses leave ``vq_cpl`` in the order in which their messages
ended on ``pl_rsp``. The completions of one SDB FIS leave in ascending NCQ tag
order. The block's input buffer can still take the beat that follows an FIS
with several SActive bits, and ``pl_rsp_ready`` is then low until the FIS has
been expanded. Immediate
answers leave in request order among themselves, and their order against
completions from responses is free. Frames leave ``pl_cmd`` in request order.

The table gives the outcome wherever two requests meet on one address or
resource.

========================================================================== ===================================================================================================
Case                                                                       Outcome
========================================================================== ===================================================================================================
Allocate and release on one target in one cycle                            Both take effect. The free count is unchanged and both NCQ bits change.
Release of a tag and an allocation in the same cycle                       The tag can be handed out from the next cycle on, at the tail of the FIFO.
Context bank read and write in one cycle                                   The read goes first. A write that has waited 4 cycles goes first in its next cycle.
Segment bank lookup and write in one cycle                                 As for a context bank. A winning write delays that lookup and those behind it, and answers stay in order.
Free-list or NCQ-table updates to one word                                 Carried out in arrival order. A read of a word with a write queued returns the queued data.
Response for a tag whose release is still pending                          Dropped and counted, because the tag is no longer outstanding.
SDB FIS naming several NCQ tags                                            One completion each, in ascending NCQ tag order.
Two SDB FISes naming one NCQ tag, back to back                             The first completes the command. The second bit is dropped and counted.
SSP RESPONSE repeated a few beats behind the first                         The first completes the command. The repeat is dropped and counted.
Response for a reallocated tag before its new frame's last beat is offered Dropped and counted. The new command is not affected.
Response in the cycle the new frame's last beat is first offered           Counts as after the frame, so it completes the new command.
Response from target 3 naming a tag of target 4's pool                     Dropped and counted. The command stays outstanding.
SDB bit and status message for one command                                 The first to arrive completes it. The other is dropped and counted.
Completion from a response and immediate answer at vq_cpl                  The completion from a response goes first at a message boundary.
Register access across a core reset                                        Carried out once, before or after the reset. A write carried out before it is undone.
Register access across a register-domain reset                             Lost for the master, at most one write, as under Resets.
Apply with requests arriving                                               The request in progress is taken whole, then vq_req stalls until the apply ends.
Apply with commands outstanding                                            Refused, reason not idle. Traffic goes on.
TARGET_CONFIG write during an apply                                        Order free. The write may or may not be part of the running apply.
APPLY write during an apply                                                Ignored.
Counter event in the cycle of a snapshot                                   Counted in this snapshot or the next.
W1C clear and a new event in one cycle                                     The flag stays set.
Segment lookup before its frame or answered after its command ends         Answered in turn with undefined data.
Response or lookup during an apply                                         Handled as at any other time.
========================================================================== ===================================================================================================
