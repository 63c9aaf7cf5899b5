rtl.patch
model.patch
bench.patch
case.patch
docs.patch
