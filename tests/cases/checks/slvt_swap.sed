s/^( +(AO|OA)[0-9]+x[0-9]+_ASAP7_75t_)R /\1SL /
