DESIGN trg_slice ;
COMPONENTS 1 ;
- u1 BUFx2_ASAP7_75t_R + PLACED ( 54 0 ) FN ;
END COMPONENTS
END DESIGN
