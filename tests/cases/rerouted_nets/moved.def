COMPONENTS 1 ;
- u1 sky130_fd_sc_hd__inv_2 + PLACED ( 0 0 ) N ;
END COMPONENTS
NETS 1 ;
- n1 ( u1 A ) + ROUTED met1 ( 0 0 ) ( 200 0 ) M1M2_PR ;
END NETS
