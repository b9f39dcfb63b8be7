s/^\( *- \)apb_psel + NET apb_psel /\1apb_penable + NET apb_penable /
t
s/^\( *- \)apb_penable + NET apb_penable /\1apb_psel + NET apb_psel /
