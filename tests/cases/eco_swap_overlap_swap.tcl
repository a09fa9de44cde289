# A threshold swap list for tests/cases/eco_swap_overlap.def, written by hand
# after the list that the derivative's swap step chose on its routed
# database in run g64-6: u_c takes the other threshold with its footprint,
# while u_a is sized up from INVx1 to INVx2 beside its abutting neighbour
# u_b, as u_cfe/u_guest/_40760_ was beside u_cfe/u_guest/_40843_.
eco_swap u_c INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
eco_swap u_a INVx1_ASAP7_75t_SL INVx2_ASAP7_75t_L
