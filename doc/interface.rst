..
   ------------------------------------------------------------------
   interface.rst : ports and registers of both levels
   ------------------------------------------------------------------

==========================================
Grasmere-IDM iterative demapper: interface
==========================================

1 Top-level ports
=================

All ports but pclk, presetn and apb_* are timed by clk. A transfer on a
valid/ready interface takes place in a cycle in which both are high. The
external budgets are counted from the mean clock arrival at the port
registers, at SS.

==============  ===  =====  =====  =====  ===========================================
Port            Dir  Width  Edge   Clock  Description
==============  ===  =====  =====  =====  ===========================================
clk             in   1      south         core clock, 714 ps
rst_n           in   1      south         core reset, active low, asynchronous
pclk            in   1      south         APB clock, 10 ns
presetn         in   1      south         APB reset, active low, asynchronous
sym_valid       in   1      west   clk    symbol beat valid; input delay 290 ps
sym_ready       out  1      west   clk    symbol beat accepted
sym_sof         in   1      west   clk    first beat of a frame
sym_data        in   256    west   clk    eight symbols (section 3 of the specification)
pri_valid       in   1      east   clk    prior beat valid; input delay 320 ps
pri_ready       out  1      east   clk    prior beat accepted
pri_sof         in   1      east   clk    first beat of a prior stream
pri_tag         in   2      east   clk    tag of the stream, read with pri_sof
pri_data        in   512    east   clk    four prior lanes
llr_valid       out  1      east   clk    LLR beat valid; output delay 320 ps
llr_ready       in   1      east   clk    LLR beat accepted by the decoder
llr_sof         out  1      east   clk    first beat of a pass
llr_tag         out  2      east   clk    tag of the pass
llr_pass        out  2      east   clk    pass number, 1 to 3
llr_data        out  640    east   clk    four LLR lanes
apb_psel        in   1      south  pclk   APB select; delay 4 ns in and out
apb_penable     in   1      south  pclk   APB enable
apb_pwrite      in   1      south  pclk   APB write
apb_paddr       in   12     south  pclk   byte address
apb_pwdata      in   32     south  pclk   write data
apb_prdata      out  32     south  pclk   read data
apb_pready      out  1      south  pclk   access complete
apb_pslverr     out  1      south  pclk   access to an unmapped address
scan_en         in   1      south  clk    shift enable, 0 in mode func
scan_in         in   104    south  clk    chain inputs, mode shift
scan_out        out  104    south  clk    chain outputs, mode shift
==============  ===  =====  =====  =====  ===========================================

Every input of the symbol, prior and LLR ports lands in a register at its
pin. llr_ready drives, in the cycle of the transfer, only the next-state
logic of the llr output buffer's read select copies (one per lane and one
for the beat fields), its fill count, llr_valid and a transfer register,
all placed at its pin. The APB and scan ports are not registered at the
pin (sections 3 and 11 of the specification). Outputs are driven from
registers, except llr_sof, llr_tag, llr_pass and llr_data, which are
selected from the two entries of the llr output buffer by the read select
copies. llr_valid, llr_sof, llr_tag, llr_pass and llr_data hold their
values while llr_valid is high and llr_ready low. From the fifth clk
edge of a core reset until llr_valid next rises, llr_sof, llr_tag and
llr_pass read 0. llr_data is not reset.

2 Slice ports
=============

The slice's ports are registered next to their pins inside the slice, and
the top registers the other end. Cycle counts below are between the two
registers. The budget of each crossing is half a period on each side,
except the prior port (pri_valid, pri_sof, pri_tag, pri_slot and
pri_data). The top drives it through the stream checks, and its inputs
may arrive up to 500 ps after the mean clock arrival at the slice's
registers, which leaves the slice 214 ps (specification section 13).

===============  ===  =====  =======  =====================================================
Port             Dir  Width  Edge     Description
===============  ===  =====  =======  =====================================================
clk              in   1      control  core clock
rst_n            in   1      control  synchronous reset, active low, from a top register
scan_en          in   1      control  shift enable
scan_in          in   24     control  chain inputs
scan_out         out  24     control  chain outputs
ld_valid         in   1      west     load beat valid
ld_sof           in   1      west     first beat of a frame; the slice restarts at word 0
ld_tag           in   2      west     symbol store to write
ld_data          in   128    west     four symbols, word n of the frame for the n-th beat
cmd_valid        in   1      control  pass command, one cycle
cmd_tag          in   2      control  tag of the pass
cmd_pass         in   2      control  pass number, 1 to 3
cmd_slot         in   2      control  prior slot bound to the tag
cfg_bm_shift     in   4      control  BM_SHIFT, latched for the tag by a pass-1 command
cfg_llr_shift    in   3      control  LLR_SHIFT, latched likewise
cfg_prior_gain   in   4      control  PRIOR_GAIN, latched likewise
pri_valid        in   1      east     prior beat valid
pri_sof          in   1      east     first beat of a stream
pri_tag          in   2      east     tag whose symbols are correlated
pri_slot         in   2      east     prior store and phase set written
pri_data         in   128    east     one prior lane
llr_next         in   4      east     sequence number that the top expects next
llr_valid        out  1      east     LLR beat presented
llr_sof          out  1      east     first beat of a pass
llr_tag          out  2      east     tag of the pass
llr_pass         out  2      east     pass number
llr_seq          out  4      east     sequence number of the beat
llr_data         out  160    east     one LLR lane
sts_ready        out  1      control  the command queue is empty
sts_error        out  1      control  an internal fault was seen (u_fwd buffer overrun,
                                      command while the queue is full)
===============  ===  =====  =======  =====================================================

The top sends a command only while the sts_ready of every slice, as it
last saw it, is high and no command was sent in the four cycles before,
because sts_ready reaches the top three cycles after the command.

3 Registers
===========

The registers are in the pclk domain, at byte addresses in the 4 KB
window. Every access completes in its first access cycle (apb_pready high)
unless the APB reset is active. An access to an address not listed reads
zero, writes nothing and sets apb_pslverr.

=======  ========  ======  ===========================================================
Address  Name      Access  Fields
=======  ========  ======  ===========================================================
0x000    ID        RO      [31:0] 0x4944_4D02 (0x4944_4D01 up to release 1.2)
0x004    CFG       RW      [3:0] BM_SHIFT (12), [6:4] LLR_SHIFT (4), [11:8] PRIOR_GAIN (4)
0x008    CMD       WO      [0] FLUSH: write 1 to release every tag that awaits priors,
                           only after the decoder has discarded the whole passes
                           whose priors it owes
0x00C    STATUS    RW1C    [0] SYM_SOF_ERR, [1] PRI_TAG_ERR, [2] PRI_SOF_ERR,
                           [3] LOCKSTEP_ERR, [4] SLICE_ERR
0x010    XFER      RO      [0] a configuration transfer is waiting or in flight,
                           [1] the core requests the configuration
=======  ========  ======  ===========================================================

Reset values are in brackets. Bits not listed read zero and ignore
writes. CMD reads zero. STATUS bits are set by events in the core and
cleared by writing 1. An event that arrives in the cycle of a clearing
write stays set. An event is in STATUS within 8 pclk cycles, with pclk
at 10 ns.

4 Meeting requests
==================

The table gives the outcome wherever two requests can meet on one
address or resource.

=========================================  ================================================
Case                                       Outcome
=========================================  ================================================
symbol store: load write, correlation      always three different stores (specification
read and demap read in one cycle           section 7.2); an assertion checks it
prior store: prior write and demap read    always two different stores
u_fwd: forward write during the backward   the write waits in a one-word buffer and is
read burst                                 written in the first cycle without a read; the
                                           burst never waits
staging macro: write and read              never in one cycle; a macro fills only while
                                           empty
llr output buffer: link load and port      never on one entry: a load writes entry (read
read                                       select + fill count) mod 2, and only while the
                                           fill count is below 2
prior stream for a tag that awaits none    accepted (pri_ready stays high), dropped,
(early, late or mislabelled)               PRI_TAG_ERR set; the loop goes on
prior stream while another is open         the open stream is abandoned, PRI_SOF_ERR set,
                                           and its tag still awaits priors
two tags ready for a pass                  the older group (earlier load start) goes first
pass-1 tag ready, no slot free             it waits; the ready tags go first
FLUSH while a tag's stream is open         the tag is released and the rest of the stream
                                           is dropped as for a tag that awaits none
late stream for a released tag that a new  not allowed: the stream would be taken for the
group has taken again                      new group without a flag, so the decoder
                                           discards what it owes before FLUSH and before
                                           rst_n is released (specification section 5.4)
APB access during the APB reset            apb_pready stays low until the reset has ended;
                                           the access then completes, a read returns the
                                           default values and a write takes effect
APB access during the core reset           completes normally; a CFG write is sent to the
                                           core after the reset ends
CFG written or APB reset while groups run  each group keeps the values latched when its
                                           pass 1 was commanded, also when the change
                                           meets its prior stream
CFG written twice before the transfer      the last value is sent
STATUS event and clearing write at once    the bit stays set
=========================================  ================================================
