# a wire piece without its width
s/^\(wire\tMetal3\t200\.500\t20\.300\t220\.200\t20\.300\)\t0\.200$/\1/
