[power]
sources.VDD = [["M9", 10.0, 20.0]]
sources.VSS = [["M9", 15.0, 20.0]]
