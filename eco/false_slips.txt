written by: python3 eco/false_slips.py --model build/eco/src/model

Random 256QAM in pilot periods of 64 cycles without bubbles, seed 41, 3000 pilot periods
in each run. VOTES is committed after pilot 8, and the first 20 pilots are not counted.
Noise is complex white Gaussian at the stated Es/N0, and the carrier phase is a Wiener process
with the stated combined laser linewidth at 36 GBd.

The true quarter turn of a pilot period is the one that most of its beats (after the previous
pilot up to this one) would show without noise, from the carrier phase, the loop phase and the
chosen test phase of each beat. A counted slip is true when its decision equals the true quarter
turn and that differs from the one at the last decided pilot. Every other counted slip is false.
A wrong period is one whose decision differs from its true quarter turn. An off beat is an
output beat whose symbols mostly stand a quarter turn or more off the sent ones.

tracking-14: Es/N0 14 dB, linewidth 10 kHz, 2980 pilots counted
  0 changes of the true quarter turn, 0 pilots in acquisition, 0 pilots with fewer than 32 votes for the winner (least 32)
 VOTES  true slips  false slips  false/pilot  weak/pilot  wrong/pilot  off beats
     0           0            0      0.00000     0.00000      0.00000          0
    17           0            0      0.00000     0.00000      0.00000          0
    20           0            0      0.00000     0.00000      0.00000          0
    24           0            0      0.00000     0.00000      0.00000          0
    28           0            0      0.00000     0.00000      0.00000          0
    30           0            0      0.00000     0.00000      0.00000          0
    32           0            0      0.00000     0.00000      0.00000          0

tracking-8: Es/N0 8 dB, linewidth 10 kHz, 2980 pilots counted
  0 changes of the true quarter turn, 0 pilots in acquisition, 6 pilots with fewer than 32 votes for the winner (least 31)
 VOTES  true slips  false slips  false/pilot  weak/pilot  wrong/pilot  off beats
     0           0            0      0.00000     0.00000      0.00000          0
    17           0            0      0.00000     0.00000      0.00000          0
    20           0            0      0.00000     0.00000      0.00000          0
    24           0            0      0.00000     0.00000      0.00000          0
    28           0            0      0.00000     0.00000      0.00000          0
    30           0            0      0.00000     0.00000      0.00000          0
    32           0            0      0.00000     0.00201      0.00000          0

wide-14: Es/N0 14 dB, linewidth 100 kHz, 2980 pilots counted
  0 changes of the true quarter turn, 2 pilots in acquisition, 0 pilots with fewer than 32 votes for the winner (least 32)
 VOTES  true slips  false slips  false/pilot  weak/pilot  wrong/pilot  off beats
     0           0            0      0.00000     0.00000      0.00000          0
    17           0            0      0.00000     0.00000      0.00000          0
    20           0            0      0.00000     0.00000      0.00000          0
    24           0            0      0.00000     0.00000      0.00000          0
    28           0            0      0.00000     0.00000      0.00000          0
    30           0            0      0.00000     0.00000      0.00000          0
    32           0            0      0.00000     0.00000      0.00000          0

stressed-14: Es/N0 14 dB, linewidth 300 kHz, 2980 pilots counted
  68 changes of the true quarter turn, 565 pilots in acquisition, 112 pilots with fewer than 32 votes for the winner (least 17)
 VOTES  true slips  false slips  false/pilot  weak/pilot  wrong/pilot  off beats
     0          20           62      0.02081     0.00000      0.01946       3988
    17          20           62      0.02081     0.00000      0.01946       3988
    20          20           54      0.01812     0.00201      0.01812       3871
    24          24           42      0.01409     0.00805      0.01644       3636
    28          29           33      0.01107     0.01611      0.01409       3364
    30          33           29      0.00973     0.02114      0.01309       3348
    32          38           18      0.00604     0.03758      0.01208       3252

stressed-8: Es/N0 8 dB, linewidth 300 kHz, 2980 pilots counted
  76 changes of the true quarter turn, 624 pilots in acquisition, 432 pilots with fewer than 32 votes for the winner (least 16)
 VOTES  true slips  false slips  false/pilot  weak/pilot  wrong/pilot  off beats
     0          36           56      0.01879     0.00000      0.01711       4557
    17          36           54      0.01812     0.00034      0.01678       4556
    20          37           49      0.01644     0.00403      0.01544       4374
    24          41           33      0.01107     0.01812      0.01242       3972
    28          47           17      0.00570     0.04094      0.01040       3591
    30          49            7      0.00235     0.06477      0.01141       3757
    32          54            2      0.00067     0.14497      0.01678       4699
