/u_third1_odd.u_macro fakeram_256x128 /s/ ) N / ) W /
