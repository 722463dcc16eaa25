0,/"power_mw"/s/"power_mw": [-0-9.e+]*/"power_mw": 1.0/
