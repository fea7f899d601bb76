DESIGN trg_slice ;
COMPONENTS 1 ;
- u1 BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
END COMPONENTS
END DESIGN
