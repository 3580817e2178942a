rtl/macros/fakeregfile_64x64.v
rtl/macros/fakeregfile_128x64.v
rtl/macros/fakeram7_256x32.v
