s/\bcand_data\[0\]/cand_data_swap/g
s/\bcand_data\[1\]/cand_data[0]/g
s/\bcand_data_swap/cand_data[1]/g
