# Lacewing-MCTX B1 logic patch

# Each spare role names its master and the cells whose centre it is taken
# nearest to. Existing nets are checked against their drivers first, so
# that the patch stops on a database whose netlist differs from B's. The
# new flops drive nets named after the RTL's registers, by which the
# equivalence check pairs them with the synthesized netlist.

# Nets of B that the patch reads
expect_driver _18978_ _44877_ Y                                      ;# window open
expect_driver _02050_ _58364_ X                                      ;# held word below five
expect_driver _18377_ _44106_ Y                                      ;# no word accepted
expect_driver _18374_ _44103_ Y                                      ;# holding register empty
expect_driver u_burst_in.hold_valid {u_burst_in.hold_valid$_DFF_PN0_} Q
expect_driver u_burst_in.window_open_pulse {u_frame_seq.window_open_pulse$_DFF_PN0_} Q
expect_driver _18964_ _44860_ Y                                      ;# STATUS addressed
expect_driver _19801_ _45926_ Y                                      ;# STATUS not addressed
expect_driver _18970_ _44866_ Y                                      ;# no register write
expect_driver _19576_ _45672_ Y                                      ;# no register read
expect_driver {bin_wr_value\[4\]} {u_regs.coef_apb_wdata\[4\]$_DFFE_PP_} Q
expect_driver _00906_ _45892_ Y                                      ;# read data bit 4, old
expect_load _44108_ A1 _18374_
expect_load {u_regs.xfer_rdata\[4\]$_DFFE_PP_} D _00906_

# Nets of the two new registers
register_net u_burst_in.hold_tag
register_net u_regs.word_dropped

# Timeslot tag of the held word
spare tag sg13g2_sdfrbpq_1 {_44877_ {u_burst_in.hold_valid$_DFF_PN0_} _44106_}
spare tag_open sg13g2_a21o_1 {{u_frame_seq.window_open_pulse$_DFF_PN0_} _44106_}
spare tag_hold sg13g2_mux2_1 {_44877_ _44106_}
spare tag_next sg13g2_a21o_1 {_44877_ _44106_}
attach tag_open A1 u_burst_in.hold_tag
attach tag_open A2 high
attach tag_open B1 u_burst_in.window_open_pulse
attach tag_open X b1_tag_or_open
attach tag_hold A0 high
attach tag_hold A1 b1_tag_or_open
attach tag_hold S _18377_
attach tag_hold X b1_tag_join
attach tag_next A1 _18978_
attach tag_next A2 b1_tag_join
attach tag_next B1 low
attach tag_next X b1_tag_next
flop tag b1_tag_next u_burst_in.hold_tag

# Drop a word of the timeslot in progress that can't be written
# The write itself keeps reading the holding flag. A word that can be
# written is never dropped, so the write is the same function either way,
# and the count compare stays off the drop gates on its way to the write.
spare full sg13g2_nand2_1 {_44877_ _58364_}
spare keep sg13g2_nand2_1 {_58364_ {u_burst_in.hold_valid$_DFF_PN0_}}
spare live_n sg13g2_nand2_1 {{u_burst_in.hold_valid$_DFF_PN0_} _44108_}
spare drop sg13g2_nor2_1 {_44103_}
attach full A _18978_
attach full B _02050_
attach full Y b1_closed_or_full
attach keep A u_burst_in.hold_tag
attach keep B b1_closed_or_full
attach keep Y b1_keep
attach live_n A u_burst_in.hold_valid
attach live_n B b1_keep
attach live_n Y b1_hold_live_n
attach drop A _18374_
attach drop B b1_keep
attach drop Y b1_word_drop
rewire _44108_ A1 b1_hold_live_n

# STATUS bit 4, set by a drop and cleared by a write of 1
spare flag sg13g2_sdfrbpq_1 {_44866_ _45892_ _44103_}
spare clear_n sg13g2_nand2_1 {_44860_ {u_regs.coef_apb_wdata\[4\]$_DFFE_PP_}}
spare no_clear sg13g2_mux2_1 {_44866_ _44860_}
spare flag_next sg13g2_a21o_1 {_44866_ _44103_}
attach clear_n A _18964_
attach clear_n B {bin_wr_value\[4\]}
attach clear_n Y b1_clear_n
attach no_clear A0 b1_clear_n
attach no_clear A1 high
attach no_clear S _18970_
attach no_clear X b1_no_clear
attach flag_next A1 u_regs.word_dropped
attach flag_next A2 b1_no_clear
attach flag_next B1 b1_word_drop
attach flag_next X b1_flag_next
flop flag b1_flag_next u_regs.word_dropped

# Read STATUS bit 4
spare read_select sg13g2_nor2_1 {_45672_ _45926_}
spare read_bit sg13g2_a21o_1 {_45892_}
attach read_select A _19576_
attach read_select B _19801_
attach read_select Y b1_read_status
attach read_bit A1 b1_read_status
attach read_bit A2 u_regs.word_dropped
attach read_bit B1 _00906_
attach read_bit X b1_rdata4_next
rewire {u_regs.xfer_rdata\[4\]$_DFFE_PP_} D b1_rdata4_next
