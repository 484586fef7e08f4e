# The internal ready copy is high while the block is disabled: ready_next, or not enable, or the
# control domain's reset. The disable term is made beside the enable and cfg reset registers and
# repeated west, where both gates of the ready register stand close to it, since the ready tree
# leaves little setup slack, with the inverter last to drive its wire
spare enable_inverter inv {A _025772_ Y eco_enable} -weight {A 16}
spare disabled nand {A eco_enable B _033436_ Y eco_disabled}
spare disabled_repeater_east buf {A eco_disabled Y eco_disabled_middle}
spare disabled_repeater_west buf {A eco_disabled_middle Y eco_disabled_west}
spare ready_internal_nor nor {A _075528_ B eco_disabled_west Y eco_ready_internal_n} -weight {A 16 Y 16}
spare ready_internal_next inv {A eco_ready_internal_n Y eco_ready_internal_next} -weight {A 16 Y 16}
connect {u_ingress.ready$_DFF_P_} D eco_ready_internal_next

# the header taken takes the port copy
connect _091492_ B _032720_

# an offer refused while disabled: offered, not taking, not refusing, and init_active or core_open.
# The nets of offered and core_open have wire on M6 and M7, so their new branches must stay short
# to keep below M6. core_open is taken through a repeater beside a load of its register, and
# init_active from a buffer of its tree, to add little to the paths that start there
spare taking_or_refusing nand {A _025730_ B _025776_ Y eco_taking_or_refusing}
spare offer_disabled nor {A _025731_ B eco_taking_or_refusing Y eco_offer_disabled} -weight {A 25}
spare core_open_repeater buf {A _025773_ Y eco_core_open_n} -weight {A 25}
spare core_running nand {A _030807_ B eco_core_open_n Y eco_core_running} -weight {A 25}
spare disabled_offer_set nand {A eco_offer_disabled B eco_core_running Y eco_disabled_offer_set_n}

# STATUS[2]: set and held until the core reset
spare disabled_offer_next aoi {A1 eco_disabled_offer_n A2 eco_disabled_offer_set_n B1 net28884 B2 net28884 Y eco_disabled_offer_next}
spare disabled_offer flop {D eco_disabled_offer_next QN eco_disabled_offer_n} -clock core_clk
chain disabled_offer

# to the read data of STATUS, two repeaters across the die
spare disabled_offer_driver inv {A eco_disabled_offer_n Y eco_disabled_offer}
spare disabled_offer_repeater_west buf {A eco_disabled_offer Y eco_disabled_offer_middle}
spare disabled_offer_repeater_east buf {A eco_disabled_offer_middle Y eco_disabled_offer_east}
spare read_data_2_n aoi {A1 eco_disabled_offer_east A2 _064061_ B1 _075318_ B2 _075318_ Y eco_read_data_2_n}
spare read_data_2 inv {A eco_read_data_2_n Y eco_read_data_2}
connect _122365_ A1 eco_read_data_2
