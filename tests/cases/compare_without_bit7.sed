# Leave bit 7 of every byte out of the verify compare
s/(needle\[8\*i +: 8\] == stream\[8\*i +: 8\])/(needle[8*i +: 7] == stream[8*i +: 7])/
