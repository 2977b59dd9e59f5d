# Supply feed points of grake4, written by make sources DESIGN=grake4 from the routed DEF
